Release 1.10: the reset notice on the falling edge of clk
=========================================================

Release 1.10 mends the reset notice of the AXI slave (design review row 117): its flop samples
``rst_n`` on the falling edge of ``clk``, so that the slave closes its readies before the core reset
takes hold whichever way that flop and the synchronizer's first stage resolve a close fall of
``rst_n``. The netlist gains that flop's clock inverter, and both outlines are laid out again. All
layout runs are at ``THREADS=8``.

Test of the mend
----------------

``make bench_notice`` (also a CI step) rewrites copies of the RTL with ``tests/cases/late_sampler.py``,
in which a flop whose edge comes within 1 ns after a change of ``rst_n`` keeps its old value, and runs
``+test=reset_core`` with each sampler late in turn. Run in the working build at cebf42e:

.. list-table::
   :header-rows: 1

   * - copy
     - stage 1 late
     - notice late
   * - the RTL (notice on the falling edge)
     - pass
     - pass
   * - notice on the rising edge (``tests/cases/posedge_notice.patch``, release 1.9's)
     - pass
     - fail: ``AXI read address taken with the core in reset, at clk edge 4 after rst_n fell``, answered
       SLVERR, for ``rst_n`` falling 0.95 clk periods after an ``aclk`` edge (and the write alike)

A notice taken from stage 1 itself would need no second sampler, but sign-off's crossing check fails it
(run on release 1.9's final DEF with that one connection moved, ``--only crossings``): stage 1 would
feed stage 2 and the slave's register. With a falling-edge flop and its inverter in the same DEF the
check passes.

Layout trials (working build)
-----------------------------

- First layout of the new netlist: sign-off's slack check passed (setup +1.523 ns), but the spare
  report failed on the main layout (logger 3 373.8 um, logger 0 304.0 um from a cluster) and on the
  square (logger 2 317.2 um). ``make spare_moves`` on each placement moved eleven main clusters and five
  square clusters (``doc/floorplan.rst``, Spare cells).
- Second layout: spare reach 272.3 um (main) and 249.1 um (square); the flash capture class read -34 /
  -19 ps (slow / fast) on the main layout, over the 30 ps limit, and ``check_clock`` failed one trunk
  net: the leaf net that fed the falling-edge flop's inverter, which the tree had taken as a register.
  The inverter now stands in a leaf's place on a stage-2 net (``flow/clock_tree.tcl``), and the clock
  scripts count the falling-edge register apart (``scripts/clock_edges.tcl``).
- Third layout (committed as cebf42e): main layout as in the sign-off below. The square read the flash
  capture class -65 / -25 ps and one trunk net (an SRAM trim chain's, 50.5 um tapered to default width by
  the router) narrow. Trials of the square's capture lead: 40 ps gave -67 / -27 ps with every trunk wide,
  and the SRAM window missed by ``g_bank[2].u_colcnt`` A_BIST_CLK at 0.291 ns; a trial at 20 ps was
  stopped unfinished. The lanes read 42 to 96 ps early at slow and 13 to 44 ps at fast in both trials, so
  the lead alone does not bring the class inside the limit. The square stays open.

Sign-off (main layout)
----------------------

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` in one clean clone of cebf42e with an empty
``build/``, 10:30 to 13:12; final DEF MD5 63721462e45610da5a83f3bde02f4992, equal to the working
build's. SIGNOFF PASS ``fbist`` and ``fbist-130``, 29 checks each; every check of our own passed
(``runs/signoff.csv`` holds the rows of this run).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.10 main
     - release 1.9 main
   * - setup, func slow, 115 / 130 MHz
     - +1.760 / +0.757 ns
     - +1.504 / +0.501 ns
   * - setup, func fast, 115 / 130 MHz; shift slow / fast
     - +3.582 / +2.812 ns; +27.18 / +28.78 ns
     - +4.066 / +3.063 ns; +27.04 / +28.69 ns
   * - hold, func fast / slow; shift fast
     - +0.0114 / +0.078 ns; +0.0216 ns
     - +0.0045 / +0.112 ns
   * - hold cells (census)
     - 147
     - 225
   * - cell area
     - 734,765 um2
     - 737,116 um2
   * - workload power at 115 / 130 MHz, typical (sign-off)
     - 58.54 / 66.17 mW
     - 59.33 / 67.07 mW
   * - static drop, 130 MHz typical, own power / 1.25 times
     - 0.403% / 0.503%
     - 0.41% / 0.51%
   * - EM at 1.25 times 130 MHz, Metal1 typical / fast
     - 59.4% / 64.5%
     - 53.0% / 58.2%
   * - skew, ``clk`` to ``clk``; flash input class (slow / fast)
     - +6 / +5 ps; -8 / -2 ps
     - -2 / 0 ps; -1 / -5 ps
   * - ``aclk`` - ``clk`` insertion, slow / fast (check_clock)
     - -51 / +6 ps
     - +18 / +42 ps
   * - trunk nets, ``clk`` / ``aclk``, all wide
     - 528 / 22
     - 592 / 26
   * - spare reach (spare report)
     - 272.6 um
     - 276.7 um
   * - utilization, floorplan / final
     - 52.06% / 54.98%
     - 52.02% / 55.05%

Power, hand-off and views (main layout)
---------------------------------------

The power runs of the read element at the slow and fast corners and of the MBIST, program and shift
activities (``make power_read`` with ``POWER_CORNER``, ``make power_mbist``, ``make power_program`` and
``make power_shift``, each also at ``POWER_GRADE=130``) ran in the working build on the same final DEF.
Every one of their reports gives the DEF hash of the sign-off above, and their folders were copied into
the clean clone. There, after the sign-off, ``make power_split`` (both grades), ``make handoff``, ``make
handoff_bad``, ``make views_compare`` against release 1.9's hand-off, ``make tap_table`` and ``make
insertion`` ran. Every target passed.

.. code-block:: text

   power_split: aim clock_power_mw 14.399 mW, at most 15.8 (aim 15.0): met
   power_split: aim clock_power_mw 16.276 mW, at most 17.9 (aim 17.9): met
   check_handoff: 24 passed, 0 failed
   handoff: 31 files in build/fbist/handoff
   handoff_bad: the check fails on exactly abstract_blockages abstract_keepout sdc_func liberty_func_slow spef_fast
   build/fbist/handoff/fbist_func_slow.lib: 1911 arcs; 0 lost, 3 gained
   gained clk  max_clock_tree_path negative_unate
   gained clk  min_clock_tree_path negative_unate
   gained rst_n clk setup_falling
   cell_rise        largest change 1.0378 at scan_out[4] clk rising_edge #2
   lef_compare: 957 pins, size 2412.96 BY 1508.22; antenna figures changed on 526 pins; obstructions 131 against 96 rectangles (not judged)
   lef_compare: PASS, size and every pin equal

.. list-table::
   :header-rows: 1

   * - figure (main layout)
     - release 1.10
     - release 1.9
     - run (release 1.10)
   * - workload, 115 MHz, slow / typical / fast
     - 49.18 / 58.54 / 71.02 mW
     - 49.83 / 59.33 / 71.97 mW
     - ``make power_read`` (slow, fast), sign-off (typical)
   * - workload, 130 MHz, slow / typical / fast
     - 55.58 / 66.17 / 80.28 mW
     - 56.32 / 67.07 / 81.35 mW
     - ``make power_read POWER_GRADE=130`` (slow, fast), sign-off (typical)
   * - clock network, 115 / 130 MHz, typical, against aims of 15.0 / 17.9 mW
     - 14.40 / 16.28 mW, both met
     - 15.13 / 17.11 mW, 15.0 mW missed
     - ``make power_split``, both grades
   * - MBIST, program, 115 / 130 MHz, typical
     - 60.74 / 68.66, 27.54 / 31.13 mW
     - 61.24 / 69.22, 28.04 / 31.70 mW
     - ``make power_mbist``, ``make power_program``
   * - scan shift, typical
     - 24.93 mW
     - 25.19 mW
     - ``make power_shift``
   * - ``clk`` insertion, slow / typical / fast
     - 2.281 / 1.446 / 0.984 ns
     - 2.565 / 1.619 / 1.096 ns
     - ``make insertion``
   * - ``aclk`` insertion, slow / typical / fast
     - 2.230 / 1.427 / 0.996 ns
     - 2.591 / 1.657 / 1.159 ns
     - ``make insertion``
   * - hand-off checks, files
     - 24 of 24, 31 files
     - 24 of 24, 31 files
     - ``make handoff``
   * - views against the release before
     - 0 arcs lost, 3 gained in each functional view and 2 in each shift view, 957 pins equal
     - 0 lost, 0 gained, 957 pins equal
     - ``make views_compare``

The gained arcs come from the reset notice's flop on the falling edge of ``clk``. It gives every view a
``max_clock_tree_path`` and a ``min_clock_tree_path`` arc on ``clk`` (``negative_unate``), and the
functional views a ``setup_falling`` check of ``rst_n``. The insertion report leaves that flop out of the
means (7,145 ``clk`` flops against 7,146). Of the shared arcs, ``scan_out[4]``'s clock-to-output moved
most (1.04 ns at slow), and among the checks ``rst_n``'s ``setup_rising`` (0.75 ns at slow). The compare
did not judge the 191 to 436 tables in each view that changed shape, the abstract's obstructions, or its
antenna figures. ``make power_split`` repeated the figures of every folder that it read, at each corner
of both grades, and ``make tap_table`` printed the tap currents of every power run.


The integration notes' tap table now gives the MBIST march at 1.25 times its own power, as its text
always said; release 1.9's table gave the march at its own power (the ``x1`` column of the MBIST run's
``em.txt``), which put north 3 at four TopVia2 cuts where five are needed.

Square layout (working build)
-----------------------------

The square's first tree of this netlist read the flash input class 65 ps (slow) and 25 ps (fast)
ahead of the ``clk`` mean. A timing session on that layout with sign-off's parasitics (a script not kept)
split it by lane and by the stage above each register:

.. code-block:: text

   group (kind)           n  slow: reg-mean sink-meansink below  fast: reg-mean sink-meansink below
   lane0 leaf-drive-gate 128   -66  -136  529     -15  -48  219
   lane1 leaf-drive-gate 128   -21  -130  567      +1  -44  232
   lane2 leaf-drive-gate 128   -50  -146  554     -27  -68  227
   lane3 leaf-drive-gate 128  -117  -201  542     -54  -91  223
   other leaf-drive-gate 2440   -6  -100  552      -2  -42  226

The delay below the lane gates matches the other gated registers'; the tree builder reaches the lane
gates' clock pins unevenly (lane 3's 101 ps ahead of the other gates' at slow), and the same pattern
shows on the placement estimate right after the tree. The lead was not the lever: 40 ps in place of 57
moved the class by 2 ps. The square now delays the earliest lane gates by a buffer each until the
class's mean reaches a floor (design review row 118), and cuts a leaf group with registers on opposite
sides of a macro. All runs at ``THREADS=8``, figures from ``signoff run signoff/fbist_square.toml
--only slack``, ``make check_skew``, ``make check_clock`` and ``make spare_report`` on each layout.

.. list-table::
   :header-rows: 1

   * - trial
     - flash class, slow / fast
     - trunk check
     - hold cells
     - cell area, all / other than spares
   * - no trim (cebf42e)
     - -65 / -25 ps
     - fails (an SRAM trim net, 50.5 um narrow)
     - not counted
     - not counted
   * - trim on the tree stage's estimate, floor 20 ps
     - +13 / +12 ps
     - fails (a leaf across ``u_image_lo``, 1,270 um narrow)
     - not counted
     - not counted
   * - the same with the leaf cut
     - +30 / +20 ps (shift slow +31, over)
     - passes
     - not counted
     - not counted
   * - the same, floor 0 ps
     - +3 / +6 ps
     - passes
     - 280
     - 742,033 / 731,497 um2, both over
   * - trim in the ECO round, floor 0 ps (9a0a52d)
     - +3 / +8 ps
     - passes
     - 162
     - 741,890 / 731,356 um2, the second over
   * - the same, setup repair on global routes only where an end fails (9c18bbb)
     - +1 / +6 ps
     - passes
     - 175
     - 738,651 / 728,117 um2

The fifth layout (final DEF MD5 ``c3863eaf38190a31ea2816500283794a``) passes sign-off's slack check
(setup +1.786 ns, hold +0.0113 ns), our skew check (SRAM pins 0.311 to 0.392 ns ahead at fast), trunk
check (573 ``clk`` trunk nets), hold-cell census and spare reach (249.6 um). It fails the spare report
on area: the cells other than spares are 356 um2 over 731,000 um2, while the whole is within the
742,000 um2 goal. The route stage's setup repair made the difference: with no failing end it resized
816 cells and added 357 buffers (+4,658 um2 of buffers outside the tree and the hold cells). On the main
layout the same repair added 345 buffers. With floors of -10 and -20 ps on the tree stage's estimate the
repair stage's setup repair skipped its buffer removal and came out 16,000 um2 larger, so the area
moves far with small changes upstream.

The sixth layout runs that repair only where an end fails, set in the square's outline file (design
review row 119); the main layout keeps it as signed off, and its final DEF built from 9c18bbb is
unchanged. The square's final DEF is ``dedb14a30b8e9ac7efad7613fe75deb5``: sign-off's slack check passes
at 115 MHz (setup +1.705 ns, hold +0.0133 ns) and at 130 MHz (+0.702 ns, above the 0.6 ns aim), its
clocks and electrical checks pass, and so do our skew check (SRAM pins 0.308 to 0.400 ns ahead at fast),
trunk check (569 ``clk`` and 25 ``aclk`` trunk nets), hold-cell census (175), spare report and
utilization check (54.99% final).

.. code-block:: text

   spare cell area 10534.4 um2 (limit 11000), other cell area 728116.9 um2 (limit 731000)
   PASS spare_report: 801 spare cells, worst reach 249.6 um, spare area 10534 um2
   flop D, input port to clk    func   slow     545   +223   +158   +286       +1
   flop D, input port to clk    func   fast     548    +84    +50   +127       +6
   figures: period_ns=7.692 setup_slack_ns=0.70205 hold_slack_ns=0.013343

The power runs of every activity (``make power_read``, ``power_mbist``, ``power_program`` and
``power_shift`` with ``OUTLINE=square``, each at both grades, ``THREADS=4``) ran in the working build on
this DEF and passed, with our EM check in each:

.. list-table::
   :header-rows: 1

   * - square, working build (power runs)
     - 115 MHz
     - 130 MHz
   * - read element, slow / fast
     - 48.79 / 70.66 mW
     - 55.14 / 79.87 mW
   * - clock network, slow / fast
     - 11.91 / 17.93 mW
     - 13.46 / 20.26 mW
   * - MBIST
     - 61.34 mW
     - 69.34 mW
   * - program
     - 27.85 mW
     - 31.49 mW
   * - scan shift
     - 25.03 mW
     - 25.03 mW

Sign-off's other checks on the same DEF in the working build, each in a folder of its own at ``-j 4``:
``--only clocks,electrical``, ``--only routing,antenna,corners,parasitics,sdc,constrained,exceptions,
macros,grid,placement,structure,crossings`` and ``--only equiv,gatesim,ir`` passed, and ``--only
drc,lvs,ir`` passed after the merged GDS was made again (``make build/fbist-square/layout/7_final_gds.stamp
OUTLINE=square``; a first LVS on the GDS of an earlier square layout failed on 595,936 missing shapes, as
it should). Not run in these folders: lock, design, bench, coverage, mutants, rtl, size, power, goals.

Not run for the square: its whole sign-off from a clean checkout, and with it the typical-corner
power, the power split, the hand-off and the views compare. Its column in the README is still release
1.8's.
