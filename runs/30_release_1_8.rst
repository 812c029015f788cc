Release 1.8: three RTL repairs, the keep-out left to the chip
==============================================================

Release 1.8 lays out both outlines again after three repairs of the RTL and a hand-off abstract that
leaves the fuse keep-out free. All layout runs are at ``THREADS=8`` unless named. The release figures
come from one clean clone of the release commit with an empty ``build/``: ``make signoff
SIGNOFF_FLAGS=--record THREADS=8`` and then ``make signoff OUTLINE=square SIGNOFF_FLAGS=--record
THREADS=8``, and from the power runs of every activity in the working build on the same final DEFs.

RTL
---

Each fault got a check in the testbench's existing runs first, and each check failed on release 1.7's RTL
and passes on this one (the simulator, LANES = 4 and 2).

.. list-table::
   :header-rows: 1

   * - fault
     - check (run)
     - on release 1.7's RTL
     - repair
   * - ``STATUS`` reads neither busy nor done for one cycle at the end of a test
     - ``status_at_end`` (stop_on_fail): back-to-back reads at four ``aclk`` offsets after an END, an
       abort and a stop
     - ``STATUS 00000000 shows neither busy nor done, read at edge last command + 13`` (+ 17 after an
       abort; 00000080 after a stop)
     - the register file ORs the units' done pulses into ``STATUS.done`` and ``STATUS.mbist_done``
   * - the slave takes a read at the edge at which the core reset takes hold
     - a monitor in every run, and ``reset_at_valid`` (reset_core) with a read and a write of PULSE as
       ``rst_n`` falls on either ``clk`` phase
     - ``AXI read address taken with the core in reset, at clk edge 4 after rst_n fell`` (reset_core;
       six such lines in reset_min)
     - the notice comes from a flop of its own beside the synchronizer's first stage, three edges ahead
       of the core reset
   * - a count write after an abort in the clear is answered OKAY and lost
     - ``abort_in_clear`` (stop_on_fail)
     - ``busy clear at edge start + 32, before the counter clear is complete``; ``reads 00001000,
       expected 0000568e``
     - the scheduler's drain waits for the loggers' ready

MBIST's check (test=mbist) passes before and after the repair: MBIST's one-cycle gap falls on a cycle
that no register read samples, so only the reasoning and the RTL show it gone. On the repaired RTL a test
that ran to END reads busy 0 (with done) from cycle 13 after its last command, a stop from cycle 17, and an
abort between 16 and 17 (only one ``clk`` phase can be sampled); a transfer that waited through a core
reset is taken at the first ``aclk`` edge from the seventh ``clk`` edge after ``rst_n`` rises.

The first repair of the slave took the notice from the synchronizer's first stage itself. Sign-off's
crossing check failed it in the first whole run of that commit (3f38eaf to 3b44265):

.. code-block:: text

   FAIL  crossings    3 of 4 items passed
           fail synchroniser/rst_n: rst_n to u_core_reset.stage1_n: stage 1 of 2 (u_core_reset.stage1_n)
           must feed one flip-flop of its own clock and nothing else, and feeds u_axi.core_open_q,
           u_core_reset.stage2_n

A fifth flop now samples ``rst_n`` beside the first stage and feeds only the slave's register, the
notice's second stage (1f44535); the crossing check passed on a floorplan of that RTL and in every run
after.

The keep-out
------------

The reading check now looks at the flattened GDS inside the keep-out as well as at the LEF. Run on
release 1.7's layouts rebuilt from this RTL, it found the block itself drawing into the corner:

.. list-table::
   :header-rows: 1

   * - layer (GDS)
     - main outline
     - square outline
   * - NWell 31/0, pSD 14/0
     - 49 and 146 slivers, 0.24 and 0.07 um wide, along the west edge
     - the same
   * - Metal1 8/0 and 8/2, Cont 6/0, Activ 1/0
     - the first row above the keep-out: its rail and cells straddle the top edge (x 1930.08 to
       2402.88 um, y 377.78 to 378.00 um)
     - none: the row above was already cut
   * - die boundary 189/4
     - the whole corner
     - the whole corner

The rows now stop a site short of the keep-out, the main outline cuts its first row above the keep-out
as the square does, and the GDS merge draws the die boundary without the keep-out. The abstract is cut
back to the keep-out's edges and gives the outline on OVERLAP. With these, ``abstract_keepout`` passes
on both outlines; on the abstract as the router writes it, it fails with an obstruction in the keep-out on
each of Metal1 to TopMetal1.

Clock pins
----------

The first whole sign-off of 1f44535's main layout failed the clocks check:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed
           fail slew/func/typ_1p20V_25C: 205.94 ps (at most 150), g_lane[3].u_lane.element_d1[6]$_DFF_PP0_/CLK;
           8 of 7249 pins over

Its leaf, ``clk_leaf_573`` (``sg13g2_buf_4``), drives nine lane-3 flops on both sides of a logger macro,
240 um apart, and was routed on 1,193 um of wire; the tree stage's placement estimate had it under 110 ps.
The square had one such leaf (``clk_leaf_19``, 0.150 ns at ``sg13g2_buf_16``, 1,097 um between the image
store's collar and the loggers' overflow counts). The ECO round now sizes such leaves on sign-off's
extraction to 140 ps and, at the largest size, puts the loads beyond the widest gap behind a buffer of
their own (bf4b530). A first version copied the leaf instead, and sign-off's fanout item failed on the
copy's stage-2 driver (``clk_stage2_5``, 9 loads, at most 8). On the rebuilt layouts the clocks, slack
and electrical checks passed at 130 MHz before the whole runs.

Release runs, bf4b530
---------------------

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran from a clean clone of bf4b530 with an empty
``build/`` (about 2.5 hours, with the power runs beside it). Its final DEF has MD5 ``c8f174ebc36fd65135f4e8a672d123b3``, equal to the
working build's at the same commit and thread count, where the power runs of every activity ran
meanwhile. ``make signoff OUTLINE=square SIGNOFF_FLAGS=--record THREADS=8`` followed in the same clone
(about two hours; final DEF MD5 ``36226d4c63c58f5bb1aea1c9c083a75c``, equal to the working build's).

.. code-block:: text

   SIGNOFF PASS fbist: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS fbist-130: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   FAIL unit logger3: g_bank[3].u_logger.recent_count2[8]$_DFF_PP0_ is 346.5 um from the nearest complete cluster log3a, over 300 um
   FAIL unit fuse: u_fuse.data_q[0]$_DFFE_PP_ is 330.7 um from the nearest complete cluster fuse, over 300 um
   signoff signoff/fbist.toml signoff/fbist_130.toml: failed: spare_report
   SIGNOFF PASS fbist-square: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS fbist-square-130: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   clock_skew: FAIL mean nominal skew of flop D, input port to clk in func_slow is -33 ps, beyond +-30
   FAIL unit logger3: g_bank[3].u_logger.g_entry[7].entry_q[5]$_DFF_PP0_ is 394.8 um from the nearest complete cluster fuse, over 300 um
   FAIL unit fuse: u_fuse.spare_data[5]$_DFFE_PP0P_ is 361.8 um from the nearest complete cluster fuse, over 300 um
   signoff signoff/fbist_square.toml signoff/fbist_square_130.toml: failed: check_skew spare_report

Every other check of our own passed on both layouts. On the square the flash input class of our skew
check reads -33 ps at slow (-26 ps fast) against its 30 ps limit (-19 ps in release 1.7); sign-off judges
those port paths and passed them. The spare report fails on both: the keep-out's
row cuts moved the fuse port's and logger 3's registers, and the spare places in the outline files
were chosen on release 1.6's and release 1.7's placements. The places need choosing again
(``make spare_places``) and both layouts a new whole sign-off; this release does not do that.

.. list-table::
   :header-rows: 1

   * - figure
     - main layout
     - square
   * - setup, func, slow, 115 / 130 MHz (ns)
     - +1.672 / +0.669 (+1.618 / +0.615)
     - +1.802 / +0.799 (+1.713 / +0.710)
   * - setup, func, fast, 115 / 130 MHz; shift slow / fast (ns)
     - +3.795 / +2.792; +27.15 / +28.73
     - +3.889 / +2.886; +26.49 / +28.60
   * - hold, func fast / slow; shift fast / slow (ns)
     - +0.0102 / +0.108; +0.0102 / +0.108
     - +0.0077 / +0.034; +0.0134 / +0.140
   * - hold cells (our census)
     - 430 (173)
     - 188 (319)
   * - cell area, spares (um2)
     - 739,508, 10,536 (735,587)
     - 735,463, 10,536 (737,496)
   * - spare reach, worst (um)
     - 346.5 (298.3), over the 300 um limit
     - 394.8 (267.5), over the 300 um limit
   * - workload, 115 MHz: slow / typical / fast (mW)
     - 50.03 / 59.56 / 72.32 (48.80 / 58.07 / 70.51)
     - 49.25 / 58.73 / 71.45 (48.70 / 58.05 / 70.60)
   * - workload, 130 MHz: slow / typical / fast (mW)
     - 56.55 / 67.33 / 81.75 (55.16 / 65.64 / 79.70)
     - 55.66 / 66.39 / 80.76 (55.04 / 65.61 / 79.80)
   * - clock network, typical, 115 / 130 MHz (mW)
     - 15.21 / 17.19 (13.92 / 15.73)
     - 15.21 / 17.19 (14.59 / 16.49)
   * - MBIST, program (115 / 130 MHz), scan shift (mW)
     - 61.82 / 69.88, 28.56 / 32.28, 25.21 (60.93 / 68.87, 27.59 / 31.18, 24.70)
     - 62.17 / 70.28, 28.70 / 32.44, 25.10 (61.51 / 69.53, 28.07 / 31.73, 24.89)
   * - nominal skew ``clk`` to ``clk``, scan hop, flash input, slow / fast (ps)
     - +2 / +4, 0 / 0, +13 / -17
     - +4 / +4, 0 / 0, -33 / -26 (the flash input class over its 30 ps limit at slow)
   * - SRAM clock pins ahead at fast (ns)
     - 0.302 to 0.393
     - 0.324 to 0.396
   * - ``clk`` insertion, slow / typical / fast (ns)
     - 2.675 / 1.687 / 1.138 (2.425 / 1.529 / 1.030)
     - 2.783 / 1.767 / 1.204 (2.805 / 1.789 / 1.221)
   * - ``aclk`` insertion, slow / typical / fast (ns)
     - 2.598 / 1.661 / 1.161 (2.424 / 1.555 / 1.091)
     - 2.688 / 1.716 / 1.196 (2.748 / 1.755 / 1.226)
   * - trunk nets, ``clk`` / ``aclk``, all wide
     - 526 / 26
     - 583 / 27
   * - static drop, 115 MHz; 130 MHz; 1.25 times 130 MHz (typical)
     - 0.40%; 0.45%; 0.56%
     - 0.33%; 0.37%; 0.46%
   * - EM at 1.25 times 130 MHz, Metal1 / Metal5 / TopMetal1, typical / fast
     - 48.6% / 46.9% / 9.2%, 53.3% / 51.7% / 10.2%
     - 62.7% / 50.1% / 9.2%, 68.8% / 55.3% / 10.2%
   * - utilization, floorplan / final
     - 52.02% / 55.12%
     - 51.93% / 54.90%
   * - hand-off
     - 31 files, 24 of 24 reading checks; ``make handoff_bad`` passes
     - 31 files, 24 of 24 reading checks

The main layout's clock network draws 1.29 mW more than release 1.6's at 115 MHz, within the bound of
15.8 mW but over the aim of 15.0 mW, and its ``clk`` insertion is 0.25 ns longer at slow. Synthesis of the
repaired RTL gave 25,484 cells against 25,896, so placement and tree start from another netlist; the
cause of the tree's growth was not traced. ``make power_split`` at both grades passed its bounds
(``clock_power_mw 15.207 mW, at most 15.8 (aim 15.0): bound met, aim MISS``; 130 MHz: 17.190 and
67.330 mW, met). The views were not compared with release 1.7's (``make views_compare``), since no hand-off
of release 1.7 was at hand; the abstract's pins and the views' arcs come from the same scripts and
constraints.

``make handoff_bad`` failed at first on the release hand-off, correctly: its abstract fault had landed in
the pin ``fuse_data[0]``, the first ``LAYER Metal3`` of the LEF, so the check also failed ``abstract_pins``.
The fault now goes into the obstructions (94ea785) and the target passes, the check failing exactly its
five faulted checks, among them ``abstract_keepout`` with ``Metal3: obstruction in the keep-out at
(1930.08,0;2412.96,378)``.

Not run or not met
------------------

- The spare reach limit (300 um) on both layouts, above.
- ``make views_compare`` against release 1.7's views.
- The hold-cell aim of 200 on the main layout (430; the square has 188) and the clock network aim of 15.0 mW (main).
- The square's flash input skew class (-33 ps at slow, limit 30 ps).
- MBIST's STATUS check cannot fail on release 1.7's RTL, as no register read samples its gap.
