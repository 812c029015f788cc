Release 1.9: spare places again, drive buffers behind the clock gates
=====================================================================

Release 1.9 lays out both outlines again to bring release 1.8's two failing checks of our own back to
a pass: the spare report (logger 3 and the fuse port too far from a cluster on both layouts) and the
skew check (the flash capture class on the square). The RTL, the constraints and the sign-off
configurations are release 1.8's. All layout runs are at ``THREADS=8``. The trials below ran in the
working build, each judged on a sign-off run of the slack check alone (``signoff run
signoff/fbist.toml --only slack``, which writes sign-off's parasitics) and ``make check_skew`` on
those parasitics (``SIGNOFF_OUT`` naming the run's folder). The release figures come from one clean
clone of the release commit with an empty ``build/`` (section Sign-off).

Spare places
------------

Release 1.8's rows stop a site short of the keep-out, and its placement moved logger 3's registers and
the fuse port away from the clusters of releases 1.6 and 1.7 (spare report of the release 1.8 sign-off):

.. list-table::
   :header-rows: 1

   * - outline
     - logger 3
     - fuse port
     - worst of the others
   * - main
     - 346.5 um (``log3a``)
     - 330.7 um (``fuse``)
     - decoder 299.4 um
   * - square
     - 394.8 um (``fuse``)
     - 361.8 um (``fuse``)
     - logger 1 294.2 um

The main outline's places were chosen by hand against release 1.3's routing, keeping out of the bins
where the read buses fill Metal3 to Metal5. ``make spare_moves`` (``scripts/spare_moves.py``) keeps that
rule: on release 1.8's placement it moves one cluster at a time, within 200 um of where it stands, to the
place that most lowers the squared reach over 240 um summed over the units' worst registers, taking only
places where no 50 um bin under the cluster holds half of any of Metal3-5's tracks in release 1.8's routed
layout. Fourteen moves of eight clusters (``log3a``, ``fuse``, ``sched0``, ``dec1``, ``dec0``, ``log1b``,
``log1a``, ``log0b``) took the worst reach of that placement from 355.1 um to 270.8 um. The square's list
was written by ``make spare_places`` from its placement, as in release 1.7: 255.5 um.

Flash capture class
-------------------

With the new places, the main layout's tree changed and its flash capture class (flop D, input port to
``clk``) read 2 ps ahead of the ``clk`` mean at slow and 44 ps ahead at fast, over the 30 ps limit. The
capture lead of ``flow/cts.tcl`` shifted it, but each new lead also gave a new tree:

.. list-table::
   :header-rows: 1

   * - trial
     - lead
     - class slow / fast (ps)
     - other results
   * - A: new places
     - 45 ps
     - -2 / -44
     - setup +1.853 ns, hold +0.0110 ns (115 MHz); spare reach 276.4 um
   * - B
     - 22 ps
     - +31 / -9
     - setup +1.333, hold +0.0141
   * - C
     - 29 ps
     - +62 / +3
     - setup +1.734, hold +0.0090; bank 3's column store BIST clock pins 0.414 / 0.413 ns ahead
   * - D: gate drive buffers
     - 45 ps
     - -1 / -5
     - setup +1.504, hold +0.0045; spare reach 276.7 um; 225 hold cells (430 in release 1.8)

From A to B the class moved by about 1.5 ps per picosecond of lead at both corners, so C's lead was
chosen to put both corners 10 ps inside; C's tree instead read a slow-to-fast gap of 59 ps against A's
42 and B's 40. The paths show why the gap moves. On C's layout at slow, ``g_lane[2].u_lane.u_stage2_gate``
drives eight leaves (0.080 pF) with 0.509 ns of slew and 0.537 ns of delay, and the leaf behind it takes
0.390 ns on that slew; at fast the same two cells take 0.210 and 0.147 ns, a ratio of 2.6 where the
clock's mean path runs at 2.3. Of the 277 clock gates of that layout 69 read over 0.30 ns of slew at
slow, up to 0.99 ns; on the square's trial C layout (below) 60 of 269, up to 1.23 ns. The tree builder balances one corner, so
the extra lateness at slow of the registers behind such gates changes with every tree.

From trial D on, a gate (or gate copy) with more than two leaves drives them through an
``sg13g2_buf_8`` beside it (``flow/clock_tree.tcl``, 77 on the main layout), as the free leaves hang
under their stage-2 ``buf_8``; the buffer runs only while its gate is open. The class then read -1 ps
and -5 ps at release 1.6's 45 ps lead.

Square
------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - class slow / fast (ps)
     - other results
   * - A
     - new places, lead 25 ps (release 1.8's square read -33 / -26 at 45 ps)
     - +16 / -12
     - bank 2's column store: ``B_CLK``, ``B_BIST_CLK``, ``A_BIST_CLK`` 0.412, 0.409, 0.411 ns ahead at
       fast, over 0.40 ns; spare reach 258.6 um
   * - B
     - ECO round: slower cell in a chain's last place
     - (not signed off)
     - ``sg13g2_buf_1`` (110 ps) fitted on the round's reading and left the three pins 0.403 to
       0.406 ns ahead on the reading after the steps; ``sg13g2_dlygate4sd1_1`` (153 ps) would have put
       ``A_CLK`` under 0.30 ns
   * - C
     - ECO round: a store's pins over 50 ps apart take chains of their own
     - +16 / -12
     - setup +1.559 ns, hold +0.0023 ns; every SRAM clock pin inside the window; final DEF unchanged by
       the rule's later form, which also splits a store whose other pins lie inside the window
   * - D
     - gate drive buffers, lead 45 ps
     - +13 / +30 (+31 in shift at fast)
     - setup +1.810, hold +0.0137
   * - E
     - lead 57 ps
     - -24 / -13
     - setup +1.784, hold +0.0116; spare reach 258.6 um, 219 hold cells, trunk widths pass

On the square the class moved by about 3 ps per picosecond of lead from D to E, twice the main
layout's rate. The release takes E.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran from a clean clone of 48c870b with an empty
``build/`` (05:23 to 07:37 UTC). Its final DEF has MD5 ``5f9c49747171cf198a321c3c0f823dd0``, equal to
the working build's at the same commit and thread count, where the power runs of every activity ran
beside it; their folders were copied into the clone for ``make power_split``.

.. code-block:: text

   SIGNOFF PASS fbist: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS fbist-130: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   signoff signoff/fbist.toml signoff/fbist_130.toml: every check passed
   hold_census: PASS 225 hold cells, limit 1000
   PASS spare_report: 801 spare cells, worst reach 276.7 um, spare area 10536 um2
   check_ir_share: PASS: 0.410% at own power within 0.48% (0.512% at x1.25 within 0.60%)

.. list-table::
   :header-rows: 1

   * - figure (main layout)
     - release 1.9
     - release 1.8
   * - setup, func, slow, 115 / 130 MHz
     - +1.504 / +0.501 ns
     - +1.672 / +0.669 ns
   * - setup, func, fast, 115 / 130 MHz
     - +4.066 / +3.063 ns
     - +3.795 / +2.792 ns
   * - setup, shift, slow / fast
     - +27.04 / +28.69 ns
     - +27.15 / +28.73 ns
   * - hold, func and shift, fast / slow
     - +0.0045 / +0.112 ns
     - +0.0102 / +0.108 ns
   * - hold cells (``make check_hold_cells``)
     - 225
     - 430
   * - cell area, spares
     - 737,116 um2, 10,536 um2
     - 739,508 um2, 10,536 um2
   * - ``clk`` insertion, slow / typical / fast
     - 2.565 / 1.619 / 1.096 ns
     - 2.675 / 1.687 / 1.138 ns
   * - ``aclk`` - ``clk`` (our clock check), slow / fast
     - +18 / +42 ps
     - -77 / +1 ps
   * - skew classes (``make check_skew``), slow / fast
     - ``clk`` to ``clk`` -2 / 0 ps, scan hop 0 / 0, flash input -1 / -5 ps; SRAM pins 0.305 to 0.391 ns
     - +2 / +4, 0 / 0, +13 / -17 ps; 0.302 to 0.393 ns
   * - trunk nets, all wide
     - 592 ``clk``, 26 ``aclk``
     - 526, 26
   * - spare reach (``make spare_report``)
     - 276.7 um (logger 3 to ``log3a``)
     - 346.5 um, over the limit
   * - workload power, 115 MHz slow / typical / fast
     - 49.83 / 59.33 / 71.97 mW
     - 50.03 / 59.56 / 72.32 mW
   * - clock network, 115 / 130 MHz typical (sign-off's ``clock_power_mw``)
     - 15.13 / 17.11 mW
     - 15.21 / 17.19 mW
   * - workload power, 130 MHz slow / typical / fast
     - 56.32 / 67.07 / 81.35 mW
     - 56.55 / 67.33 / 81.75 mW
   * - MBIST, program at 115 / 130 MHz; scan shift
     - 61.24 / 69.22, 28.04 / 31.70; 25.19 mW
     - 61.82 / 69.88, 28.56 / 32.28; 25.21 mW
   * - static drop, 115 MHz / 130 MHz / 1.25 x 130 MHz, typical
     - 0.36% / 0.41% / 0.51%
     - 0.40% / 0.45% / 0.56%
   * - electromigration at 1.25 x 130 MHz, typical / fast: Metal1, Metal5, TopMetal1
     - 53.0% / 58.2%, 46.8% / 51.5%, 9.2% / 10.1%
     - 48.6% / 53.3%, 46.9% / 51.7%, 9.2% / 10.2%
   * - utilization, floorplan / final
     - 52.02% / 55.05%
     - 52.02% / 55.12%

Of the aims, the main layout misses the 130 MHz setup aim (+0.501 ns for +0.6 ns), the hold-cell aim
(225 for 200) and the clock network aim (15.13 mW for 15.0 mW). Electromigration on Metal1 rose 4.4 to
4.9 points against release 1.8, within the 70% target; the worst Metal1 segment lies beside the south
taps in both releases.

The square layout of 48c870b (final DEF MD5 ``0672c3f75102ab5761714a811e602806`` in the working build)
has passed sign-off's slack, clocks and electrical checks and our spare report (258.6 um), skew,
hold-cell (219), trunk and utilization (54.88%) checks there, but not yet its whole sign-off.

Hand-off and views
------------------

In the same clone after the sign-off, ``make handoff`` wrote 31 files and passed the 24 reading checks,
``make handoff_bad`` failed the check on exactly its five faults, and ``make views_compare
REFERENCE_HANDOFF=`` release 1.8's hand-off (from its clean clone of bf4b530) kept every arc of the nine
views and the abstract's size and 957 pins:

.. code-block:: text

   check_handoff: 24 passed, 0 failed
   handoff: 31 files in build/fbist/handoff
   abstract_keepout: PASS x >= 1930.08, y <= 378.00 um free on every layer and outside the OVERLAP outline
   handoff_bad: the check fails on exactly abstract_blockages abstract_keepout sdc_func liberty_func_slow spef_fast
   build/fbist/handoff/fbist_func_slow.lib: 1908 arcs; 0 lost, 0 gained
   rise_constraint  largest change 1.1298 at scan_in[14] clk setup_rising
   cell_rise        largest change 1.0290 at scan_out[12] clk rising_edge #2
   lef_compare: PASS, size and every pin equal

The largest moves are on the scan ports at slow, whose paths follow the ``clk`` insertion delay. ``make
power_split`` (both grades) passed its reconciliation with sign-off at every corner and met every
limit; the clock network's aim of 15.0 mW at 115 MHz is missed (15.132 mW, bound 15.8 mW). ``make
tap_table`` gave the integration notes' tap currents.

Square, not yet signed off
--------------------------

The square's power runs of every activity ran in the working build on its final DEF of 48c870b
(``0672c3f75102ab5761714a811e602806``); they count for the release only once the whole sign-off of a
clean clone gives the same DEF.
