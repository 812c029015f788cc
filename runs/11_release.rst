Release 1.0
===========

Release 1.0 is commit 4545674. It carries the layout of ceadf39 unchanged; the commits between them
change documents, run records, the hand-off's power file and the activity configuration, none of which
is an input of a flow stage. On a clean checkout of 4545674, with an empty ``build/``, we ran in turn:

.. code-block:: text

   make signoff THREADS=4
   make power_read THREADS=4 POWER_CORNER=slow_1p08V_125C
   make power_read THREADS=4 POWER_CORNER=fast_1p32V_m40C
   make handoff THREADS=4

``make signoff`` gave SIGNOFF PASS with 30 checks passed. The ``record`` check passed too: all 26 figures
of ``runs/signoff.csv``, written by the closure run on ceadf39, came out within 2%, and in fact equal.
Every check of our own passed, with the same figures as in ``runs/10_closure_signoff.rst``.

.. code-block:: text

   figures: ... synth_cells=25572 die_area_um2=3.6393e+06 cell_area_um2=7.3903e+05 power_mw=61.712
   period_ns=8.695 setup_slack_ns=1.3522 hold_slack_ns=0.041195 ... compare_gbps=58.884
   SIGNOFF PASS fbist: 30 passed; not applicable: frozen, rebuilt, levels, faults

   drop          mV      %  mV x1.25      %  worst cell
   VDD         5.15  0.429      6.43  0.536  output8449 (971.49, 14.95), south 2 tap nearest
   VSS         5.52  0.460      6.90  0.575  rebuffer7273 (991.72, 64.05), south 2 tap nearest
   check_em: PASS
   signoff: every check passed

The read element's power at the other corners came out as in the closure run: 51.75 mW slow and
74.88 mW fast. ``make handoff`` then built its 24 files in ``build/fbist/handoff``, and its ``README.rst``
records commit 45456746a669 with a clean tree. The reading check passed all 20 of its checks:

.. code-block:: text

   provenance: PASS the DEF and GDS are those of sign-off's last run
   abstract_size: PASS 2412.96 x 1508.22 um
   abstract_pins: PASS 957 pins with their GDS shapes and labels
   abstract_blockages: PASS drawn metal covered on Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1; TopMetal2 open
   abstract_keepout: PASS x >= 1930.37, y <= 377.06 um blocked on Metal1 to TopMetal1
   liberty_corner_order: PASS func fast 1.405 < typical 2.095 < slow 3.312, shift fast 1.403 < typical 2.092 < slow 3.306
   spef_corners: PASS fast 0.88 pF, typical 1 pF, slow 1.12 pF
   saif_annotation: PASS every pin annotated at fast, slow, typical
   check_handoff: 20 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - file
     - size
   * - ``fbist.gds``
     - 58.4 MB
   * - ``fbist.lef``
     - 417 kB
   * - ``fbist.v``
     - 5.2 MB
   * - ``fbist_slow.spef``, ``fbist_typical.spef``, ``fbist_fast.spef``
     - 44.3 MB each
   * - ``fbist_func.sdc``, ``fbist_shift.sdc``
     - 443 and 444 kB
   * - ``fbist_func_slow.lib`` and the other five views
     - 3.1 to 3.2 MB each
   * - ``fbist_workload.saif``
     - 7.3 MB
   * - ``fbist_power.txt``, ``em.txt``, ``README.rst``
     - 3.0, 4.5 and 4.0 kB
   * - ``ir/VDD`` and ``ir/VSS``: ``.log``, ``.voltage.csv``, ``.current.csv``
     - 0.6 kB, 8.0 MB, 18.4 to 19.3 MB

Nothing is left open on the block. The weaknesses that the README lists stand as they were.
