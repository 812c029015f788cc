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

These runs did not include the square's whole sign-off from a clean checkout, its typical-corner
power, power split, hand-off or views compare. Those followed on the same DEF (next section).

Sign-off (square layout)
------------------------

``make signoff OUTLINE=square SIGNOFF_FLAGS=--record THREADS=8`` in one clean clone of dc52ddc with an
empty ``build/``, 21:44 to 23:53 on a new machine. The final DEF MD5 was
``dedb14a30b8e9ac7efad7613fe75deb5``, the same as the candidate's above and the same as a working build
made from the same commit on that machine. SIGNOFF PASS ``fbist-square`` and ``fbist-square-130``, 29
checks each, and every check of our own passed. ``runs/signoff.csv`` holds the rows of this run for both
configurations. The commits after cebf42e change the flow for the square outline alone and
the run records, so the square layout of release 1.10 is the layout of dc52ddc.

.. code-block:: text

   SIGNOFF PASS fbist-square: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS fbist-square-130: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   floorplan: 22 passed, 0 failed
   PASS utilization 51.97% at the floorplan, target 52.0 +/- 3.0
   PASS trunk_width_clk    clk: 569 trunk nets, 1050 leaf nets; 0 without the rule, 0 with narrow wire, ...
   PASS insertion_slow     aclk - clk = -52 ps at the slow corner (limit 100), parasitics extracted, 7_final.spef
   PASS insertion_fast     aclk - clk = 7 ps at the fast corner (limit 100), parasitics extracted, 7_final.spef
   scan_flush: PASS
   bench_kit: every run passed
   hold_census: PASS 175 hold cells, limit 1000
   clock_skew: PASS
   worst reach 249.6 um, g_bank[3].u_logger.log_read_d2$_DFF_PP0_ (logger3) to deca
   spare cell area 10534.4 um2 (limit 11000), other cell area 728116.9 um2 (limit 731000)
   check_ir_share: PASS: 0.371% at own power within 0.48% (0.464% at x1.25 within 0.60%)
   signoff signoff/fbist_square.toml signoff/fbist_square_130.toml: every check passed

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.10 square
     - release 1.8 square
   * - setup, func slow, 115 / 130 MHz
     - +1.705 / +0.702 ns
     - +1.802 / +0.799 ns
   * - setup, func fast, 115 / 130 MHz; shift slow / fast
     - +3.580 / +2.979 ns; +26.39 / +28.58 ns
     - +3.889 / +2.886 ns; +26.49 / +28.60 ns
   * - hold, func fast / slow; shift fast / slow
     - +0.0133 / +0.025 ns; +0.0139 / +0.187 ns
     - +0.0077 / +0.034 ns; +0.0134 / +0.140 ns
   * - hold cells (census)
     - 175
     - 188
   * - cell area; other than spares
     - 738,651 um2; 728,117 um2
     - 735,463 um2
   * - workload power at 115 / 130 MHz, typical (sign-off)
     - 58.16 / 65.74 mW
     - 58.73 / 66.39 mW
   * - static drop, 130 MHz typical, own power / 1.25 times
     - 0.371% / 0.464%
     - 0.37% / 0.46%
   * - EM at 1.25 times 130 MHz, Metal1 typical / fast
     - 58.9% / 64.5%
     - 62.7% / 68.8%
   * - skew, ``clk`` to ``clk``; flash input class (slow / fast)
     - -3 / -2 ps; +1 / +6 ps
     - +4 / +4 ps; -33 / -26 ps
   * - SRAM clock pins ahead at fast
     - 0.308 to 0.400 ns
     - 0.324 to 0.396 ns
   * - ``aclk`` - ``clk`` insertion, slow / fast (check_clock)
     - -52 / +7 ps
     - -83 / -7 ps
   * - trunk nets, ``clk`` / ``aclk``, all wide
     - 569 / 25
     - 583 / 27
   * - spare reach (spare report)
     - 249.6 um
     - 394.8 um
   * - utilization, floorplan / final
     - 51.97% / 54.99%
     - 51.93% / 54.90%

Power, hand-off and views (square layout)
-----------------------------------------

The power runs of every activity (``make power_read`` with ``POWER_CORNER``, ``make power_mbist``,
``make power_program`` and ``make power_shift`` with ``OUTLINE=square``, each also at
``POWER_GRADE=130``, ``THREADS=4``) ran again in the working build of the new machine on the same final
DEF, in two chains side by side; each gave the figure of the candidate's run above to the last digit,
and each report names the final DEF by the hash of the clean clone's. Their folders were copied into the
clean clone, where the sign-off's own check at the fast corner at 130 MHz had already made
``power_read_130_fast_1p32V_m40C`` (its ``em.txt`` equal to the working build's but for the log path,
so that folder was kept). There ``make power_split OUTLINE=square`` (both grades), ``make handoff
OUTLINE=square``, ``make handoff_bad OUTLINE=square``, ``make views_compare OUTLINE=square``, ``make
tap_table OUTLINE=square`` and ``make insertion OUTLINE=square`` ran. Every target passed.

.. code-block:: text

   power_split: aim clock_power_mw 14.693 mW, at most 15.8 (aim 15.0): met
   power_split: aim power_mw 58.156 mW, at most 60.9 (aim 60.9): met
   power_split: aim clock_power_mw 16.608 mW, at most 17.9 (aim 17.9): met
   power_split: aim power_mw 65.738 mW, at most 68.8 (aim 68.8): met
   check_handoff: 24 passed, 0 failed
   handoff: 31 files in build/fbist-square/handoff
   handoff_bad: the check fails on exactly abstract_blockages abstract_keepout sdc_func liberty_func_slow spef_fast
   insertion clk slow registers 7145 mean 2.629 min 2.507 max 2.811 sram_pins 42 sram_mean 1.703
   insertion clk typical registers 7145 mean 1.662 min 1.561 max 1.813 sram_pins 42 sram_mean 1.1
   insertion clk fast registers 7145 mean 1.128 min 1.008 max 1.249 sram_pins 42 sram_mean 0.771

.. list-table::
   :header-rows: 1

   * - figure (square layout)
     - release 1.10
     - release 1.8
     - run (release 1.10)
   * - workload, 115 MHz, slow / typical / fast
     - 48.79 / 58.16 / 70.66 mW
     - 49.25 / 58.73 / 71.45 mW
     - ``make power_read`` (slow, fast), sign-off (typical)
   * - workload, 130 MHz, slow / typical / fast
     - 55.14 / 65.74 / 79.87 mW
     - 55.66 / 66.39 / 80.76 mW
     - ``make power_read POWER_GRADE=130`` (slow, fast), sign-off (typical)
   * - clock network, 115 / 130 MHz, typical, against aims of 15.0 / 17.9 mW
     - 14.69 / 16.61 mW, both met
     - 15.21 / 17.19 mW, 15.0 mW missed
     - ``make power_split``, both grades
   * - split at 115 MHz: hold / clock / SRAM / spares / rest
     - 0.015 / 14.693 / 1.550 / 0.256 / 41.642 mW
     - 
     - ``make power_split``
   * - MBIST, program, 115 / 130 MHz, typical
     - 61.34 / 69.34, 27.85 / 31.49 mW
     - 62.17 / 70.28, 28.70 / 32.44 mW
     - ``make power_mbist``, ``make power_program``
   * - scan shift, typical
     - 25.03 mW
     - 25.10 mW
     - ``make power_shift``
   * - ``clk`` insertion, slow / typical / fast
     - 2.629 / 1.662 / 1.128 ns
     - 2.783 / 1.767 / 1.204 ns
     - ``make insertion``
   * - ``aclk`` insertion, slow / typical / fast
     - 2.593 / 1.660 / 1.160 ns
     - 2.688 / 1.716 / 1.196 ns
     - ``make insertion``
   * - hand-off checks, files
     - 24 of 24, 31 files
     - 24 of 24, 31 files
     - ``make handoff``
   * - views against the main layout of release 1.10
     - 0 arcs lost or gained in any of the nine views, 957 pins equal by name
     - not compared
     - ``make views_compare``

The square's clock tree is shorter than release 1.8's (0.15 ns at slow) but 0.35 ns longer than the main
layout's of release 1.10 at slow (2.629 against 2.281 ns), since the main layout's tree shortened by
0.28 ns in this release. The aim that the square's insertion be no more than the main layout's is
missed, as in releases 1.7 and 1.8.

Release 1.8's square hand-off, the natural reference for the views compare, was in the build cache of
a machine that has since been replaced, and making it again needs that release's whole sign-off. The
square's views were compared instead with the main layout's views of this release, as release 1.7's
were. That reference was made in the working build from the main layout built from dc52ddc (final DEF
MD5 ``63721462e45610da5a83f3bde02f4992``, release 1.10's) and sign-off's parasitics of that DEF: ``signoff
run`` of ``fbist`` and ``fbist-130`` with ``--only parasitics,power,ir``, the read element's power runs at
slow and fast at both grades, ``make gds`` and ``make handoff``. The hand-off target wrote the timing
views, the abstract and ``insertion.txt`` and then stopped at the SAIF step, because a partial run's
report has no bench figures. Its ``insertion.txt`` gave release 1.10's main figures to the last digit
(2.281 / 1.446 / 0.984 ns). The compare covers those views and the abstract's pins, not a release hand-off.

.. code-block:: text

   .../mainref_handoff/fbist_func_slow.lib: 1911 arcs; build/fbist-square/handoff/fbist_func_slow.lib: 1911 arcs; 0 lost, 0 gained
   464 tables of shared arcs changed shape and were not compared
   cell_rise        largest change 0.9772 at fuse_data[10] clk rising_edge
   rise_constraint  largest change 1.8910 at aclk aclk minimum_period
   .../mainref_handoff/fbist_shift_slow.lib: 1880 arcs; build/fbist-square/handoff/fbist_shift_slow.lib: 1880 arcs; 0 lost, 0 gained
   rise_constraint  largest change 1.1959 at scan_in[14] clk setup_rising
   lef_compare: 957 pins, size 1908 BY 1908.9; antenna figures changed on 702 pins; obstructions 96 against 143 rectangles (not judged)
   lef_compare: PASS, every pin equal in name, direction, use and layers (size 2412.96 BY 1508.22 against 1908 BY 1908.9)

Every arc of the nine views is in both layouts' views and none is in one alone. The largest change of a
shared value at slow is the ``aclk`` minimum period, 3.389 ns on the square against 5.280 ns on the main
layout (the ``clk`` minimum period is 6.991 against 6.935 ns), well inside the 17.39 ns period. The
largest change of a port arc is ``fuse_data[10]``'s clock-to-output, 0.98 ns at slow (the fuse port
stands on the east edge in both layouts, at other distances from the clock pin). The compare did not
judge the 232 to 464 tables in each view that changed shape, the abstract's obstructions, or its
antenna figures.

The tap table of the integration notes (section Square derivative) is now release 1.10's square's, from
``make tap_table OUTLINE=square`` and our EM check of sign-off's folders at both grades, with the
MBIST march at 1.25 times its own power as for the main layout. North 1 needs five TopVia2 cuts and a
2.75 um TopMetal2 strap for the MBIST march at 130 MHz, north 3 five cuts, and south 1 five cuts for
the read element at the fast corner. Release 1.8's square table gave north 3 four cuts, with 14.64 mA in
its MBIST column: near this release's march at its own power (14.35 mA), not at 1.25 times it
(17.94 mA), as in release 1.9's main table.
