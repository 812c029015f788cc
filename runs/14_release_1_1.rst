Release 1.1
===========

Release 1.1 is commit c1ce3d9: release 1.0's layout with the stop-on-fail option added as a functional
ECO (``runs/13_stop_on_fail_eco.rst``). The commits after it change documents and run records only. On a
clean checkout of c1ce3d9, with an empty ``build/``, we ran in turn:

.. code-block:: text

   make signoff THREADS=4
   make power_read THREADS=4 POWER_CORNER=slow_1p08V_125C
   make power_read THREADS=4 POWER_CORNER=fast_1p32V_m40C
   make handoff_1_0 THREADS=4
   make eco_power_read THREADS=4 POWER_CORNER=slow_1p08V_125C
   make eco_power_read THREADS=4 POWER_CORNER=fast_1p32V_m40C
   make handoff THREADS=4

``make signoff`` took 74 minutes. It rebuilt release 1.0's layout, whose DEF came out byte for byte as in
the release 1.0 run and in our working build, and gave SIGNOFF PASS on it with every check of our own
passing. It then applied the patch, ran the ECO on that database and gave SIGNOFF PASS on the ECO's
layout, again with every check of our own passing. In both runs the ``record`` check passed all 26
figures against ``runs/signoff.csv``: release 1.0's rows from the closure run and the ECO's from its
recorded run on 841a912.

.. code-block:: text

   SIGNOFF PASS fbist: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff signoff/fbist.toml: every check passed
   eco_layout: done in 19 s
   eco_equivalence: done in 10 s
   PASS  frozen       7 of 7 items passed, 204 s
         note: clock_tree: frozen.except allows 3 changes
   PASS  drc          3 of 3 items passed, 1929 s
   PASS  record       26 of 26 items passed, 0 s
   figures: ... synth_cells=25663 die_area_um2=3.6393e+06 cell_area_um2=7.3967e+05 power_mw=61.734
   period_ns=8.695 setup_slack_ns=1.3531 hold_slack_ns=0.041534 timed_endpoints=36817 ... compare_gbps=58.884
   SIGNOFF PASS fbist-stop_on_fail: 31 passed; not applicable: rebuilt, levels, faults
   signoff signoff/fbist_stop_on_fail.toml: every check passed
   signoff: both layouts passed every check

The ECO's frozen figures were cells_added 49, cells_removed 0, cells_resized 0, cells_moved 0 and
nets_rerouted 121. Coverage on the patched RTL was 98.7% of lines and 98.3% of branches, and 29 of 30
and 19 of 20 mutants were caught. Every figure of the ECO's layout equals the recorded run's, and its DEF
is the same file as in our working build.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0's layout
     - release 1.1's layout
   * - setup, func slow
     - +1.352 ns
     - +1.353 ns
   * - hold, func fast
     - +0.041 ns
     - +0.042 ns
   * - power at typical, workload
     - 61.71 mW
     - 61.73 mW
   * - worst drop at 1.25 times (VSS)
     - 0.575%
     - 0.575%
   * - scan flush, four-state reset, kit-model bench, floorplan, utilization, clock, EM
     - pass
     - pass

The hand-offs followed. ``make handoff_1_0`` built release 1.0's 24 files in ``build/fbist/handoff`` and
``make handoff`` release 1.1's in ``build/fbist_stop_on_fail/handoff``, each README recording commit
c1ce3d9 with a clean tree, and the reading check passed all 20 of its checks on each. Release 1.1's
README quotes the ECO stage's and the ECO merge's input hashes and ends with the note on what changed for
the chip and the table of masks. The two abstracts are the same file.

.. code-block:: text

   provenance: PASS the DEF and GDS are those of sign-off's last run
   abstract_pins: PASS 957 pins with their GDS shapes and labels
   liberty_corner_order: PASS func fast 1.405 < typical 2.096 < slow 3.312, shift fast 1.403 < typical 2.092 < slow 3.306
   check_handoff: 20 passed, 0 failed
   handoff: 24 files in build/fbist_stop_on_fail/handoff

   corner slow power_mw 51.770 clock_power_mw 12.523 macro_power_mw 1.503 leakage_power_mw 0.055
   corner typical power_mw 61.734 clock_power_mw 15.421 macro_power_mw 1.550 leakage_power_mw 0.011
   corner fast power_mw 74.904 clock_power_mw 18.784 macro_power_mw 2.104 leakage_power_mw 0.026

CI (``make ci``) passed on a clean clone of c1ce3d9 with an empty ``HOME``: 12 steps, the ECO's patched
bench, coverage and mutants and its two-lane bench with the stop run among them, in about seven minutes.

Not run on this checkout: ``make eco_power_mbist``, ``eco_power_program`` and ``eco_power_shift``, whose
figures in ``doc/power.rst`` come from the working build of the same layout, and ``make eco_masks``
outside ``make handoff``.
