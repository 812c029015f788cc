Release 1.6: the planned tree and the read-word gates, attempt by attempt
=========================================================================

The census of release 1.5 (``runs/26_clock_census.rst``) gave two causes for the clock power: a tree with
397 drivers over the fanout floor, heavy cells among its leaves and wide nets on every level above them,
and 2,265 registers that hold through the workload on an ungated clock. We judged each idea after the
tree stage, on the placement estimate (``make clock_census`` without a sign-off folder, ``make
clock_skew_placed``, and the repair stage's hold-cell count and slack at 130 MHz), and took only the last
ones through routing and sign-off.

Where the builder alone stands
------------------------------

The new RTL (release 1.5's ELEMENTS fix, then the read-word gates) and the repair's 400 um wire limit move
the placement a little. On that placement the tree builder alone, with release 1.5's settings, built
1,639 buffers in 13 levels, 250 more than on release 1.4's placement. Without the SRAM lead it still built
1,550 in 11 levels (insertion 1.77 ns at slow). So the surplus is the builder's way with this placement,
not the SRAM lead alone.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - attempt
     - drivers after the tree
     - result on the placement estimate
     - kept
   * - A. Every level our own: leaves of eight, stage-2 buffers and gates, branch levels of eight to the
       root, balance by resizing drivers one step at a time towards the mean arrival
     - 915 leaves, 387 gates (221 copies), 43 stage-2 and 61 branch buffers
     - register arrivals spread 0.68 ns at slow (max less min) and the resizing oscillated between 0.50
       and 0.86 ns over six rounds; insertion 2.4 ns at slow; 145 ps of spread on the top net alone
     - no
   * - B. Our two lowest levels, the builder above them (``-clk_nets`` from the register root), gate copies
       over 120 um
     - 915 leaves, 387 gates, 133 builder buffers
     - spread 0.25 ns between the 1st and 99th percentile, clk classes within 5 ps
     - in part
   * - C. As B with gates copied only over 250 um, eight leaves a copy; the SRAM read-word gates in
     - 1,498 (330 gates), floor 1,227
     - 621 hold cells after the tree (most on SRAM data inputs), setup +0.50 ns; the first sign-off:
       58.02 mW at the workload, clock network 13.73 mW, but 172 register clock pins over 150 ps at
       typical (up to 320 ps) and 0.69 ns at an SRAM's clock pins
     - in part
   * - D. As C with leaves cut again over 400 um and sized up over 110 ps, one branch cell per SRAM, a gate
       driving its registers itself only within 60 um
     - 1,530 (332 gates), floor 1,272
     - no clock pin over 150 ps on the global-route estimate (0.12 ns at most), 214 hold cells after the
       tree; flash input class +74 / +52 ps (slow / fast), over the 30 ps limit
     - yes
   * - E. As D with the flash capture registers built 70 ps early, the SRAM advance aimed at 0.32 ns
     - as D
     - flash input class -3 / -14 ps, every clk class within 5 ps, 85 hold cells after the tree, setup
       +0.615 ns at 130 MHz
     - yes, the candidate

After the release run: MBIST
----------------------------

The release layout (attempt E) draws 0.5 mW more than release 1.5 in MBIST (``runs/28_release_1_6.rst``).
Two attempts at that were taken through the flow in the working build at ``THREADS=8`` and priced with
``make power_mbist`` and ``make power_read POWER_CORNER=typ_1p20V_25C`` (workload, typical, 115 MHz),
split by ``scripts/power_split.tcl``:

.. list-table::
   :header-rows: 1

   * - attempt
     - after the tree
     - workload: total / clock (mW)
     - MBIST: total / clock (mW)
   * - E, the release: a spread gate copied over 250 um
     - 1,600 drivers (332 gates), 112 mm wide wire
     - 58.65 / 14.50
     - 61.66 / 9.66
   * - G: a spread gate stays one gate, a ``buf_16`` beside it drives a ``buf_8`` booster at each compact
       share of its leaves
     - 1,621 drivers (179 gates, 28 gate drivers, 181 boosters), 137 mm wide wire; flash input class
       -67 ps at slow
     - 60.13 / 15.95, over the 15.8 mW bound
     - 60.47 / 8.44, under release 1.5's 61.16
   * - F: copies only over 600 um, capture lead 45 ps
     - 1,515 drivers (259 gates, 80 copies), 118 mm wide wire; flash input class -21 / -21 ps
     - 58.07 / 13.92
     - 60.93 / 8.95, under release 1.5's 61.16

F meets both: it keeps E's short nets for the spread gates except the widest, and halves the copies
that run in MBIST. An earlier look at F on the placement estimate (with the 70 ps capture lead, which
then overshot the flash input class to -42 ps) had been set aside before its power was known. The
spread gates are the lane stage gates, the background's, the decoder's buffer gate and the
scheduler's pipe gate, which are open in the workload and shut in MBIST. G's one gate with boosters
stops everything below it in MBIST, but its drive nets cross the die on the wide rule (25 mm more) and
run in every cycle of the workload. E's copies keep those nets short, and each copy's clock pin and the
builder's branch to it run in MBIST too.

What each attempt taught
------------------------

Attempt A failed on the top of the tree. Each level's buffer sat at the centre of its subtree, so the
top nets ran to subtrees at unequal distances across a 2.4 mm die, and one net alone spread its loads'
arrivals by 145 ps. Resizing towards the mean could not reach the outliers, which sat in subtrees whose
mean was on time, and it swung back and forth. The tree builder balances those levels well once it sees
the planned drivers as sinks with their delay below them, so we kept it for the levels above stage 2.

The registers behind a gate spread much further than we expected: each lane's stage gates serve 160
registers over up to 2 mm, since the compare pipeline runs from the south ports to the logger columns. The
kit's one gate size cannot drive such a net (its limit is 0.3 pF), so a spread gate is copied, each copy
at the centre of a compact share of its leaves. Copies over 120 um gave 221 copies; over 250 um, 153.

The first sign-off of attempt C failed the clock check, which holds every register's clock pin to 150 ps
at typical: leaves cut by count alone reached 400 um in the sparse south strip. The SRAM trim's
``buf_2``, which release 1.5 used before one pin, now met a two-port macro's four pins and broke their
0.595 ns limit, and a branch cell shared by two single-port macros ran 800 um. Attempt D cuts wide leaves,
sizes the slow ones up and gives every SRAM its own branch cell.

The planned tree lost release 1.5's 45 ps lead on the flash capture registers, which sit behind the lane
gates, and the flash input class came out at +74 ps. The lead is back as a latency on their clock pins,
which the builder turns into skew.

Gating
------

The read word of each SRAM port was the largest group of held registers with one enable (416 registers,
1.0 mW of clock pins in the router's reading). Its gate opens on the capture or on the port reset, so the
synchronous clear keeps its edge (review row 82), and on ``scan_en`` or the core reset. The placed
netlist is EQUIVALENT to the previous RTL (``make rtl_equivalence REFERENCE_COMMIT=HEAD
REFERENCE_PATCH=``), ``make side_by_side`` against the previous RTL passed 48 of 48 runs in 467 s, and the
locked bench, coverage and mutants pass. The same check with ``tests/cases/wrong_enable.patch`` (the
MBIST controller's hold and BIST-enable registers behind a gate that is shut in the port reset, as review
row 82 describes) found the difference in 9 of its 48 runs (the core resets in MBIST's ENTER and MARCH states and the
``reset_min`` test, each from all three power-ups), for example ``mbist-reset_MARCH-x: difference: cycle 2087 time 18146.465 ns u_mbist.enable_q new 1
previous 0``; the other 39 runs passed, as they should, since nothing else differs. The other groups with an enable (the AXI slave's request and
response registers on ``aclk``, the fuse port, the scheduler's port copies, the logger's queue counts,
about 250 registers and 0.4 mW) were left for a later release, since the aims were met without them.

What was not run
----------------

Attempts A to D were judged on the placement estimate only, except C, whose first sign-off at 115 MHz was
stopped in DRC once its clock check had failed (slack, electrical, IR and LVS had passed). No attempt
tried a different number of leaves a stage-2 buffer drives, or gates deeper than one level.
