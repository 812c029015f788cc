Release 1.4 against release 1.3: the setup loss and the hold cells, traced
===========================================================================

Release 1.4 signed off with 0.21 ns less setup at the slow corner than release 1.3 (+0.425 against
+0.636 ns at 130 MHz, +1.428 against +1.639 ns at 115 MHz) and with 261 hold cells against 114
(``runs/23_release_1_4.rst``). Neither was traced at the release. We traced both on the two release
layouts, each timed with its own sign-off parasitics: release 1.3's release-commit run (9c33219, final DEF
MD5 ``a08e4a50b09e245f856848ef9ba7b6d2``, ``runs/20_release_1_3.rst``) and release 1.4's (79b4d45,
``bc69d597bfcf155b476f33d7d0c4a3d7``). The +0.528 ns that ``runs/18_release_1_3.rst`` gives belongs to
release 1.3's first candidate (``f7f00260...``), before the ECO round's SRAM clock trim. It is not the
release figure.

The two layouts share the synthesized netlist, the placement up to ``4_4_detail_place`` (same DEF) and
the tree builder's 1,360 buffers. After the tree, the spare stage added 765 cells, and the detailed
placement moved 320 cells by 3 um on average (12.5 um at most). All later differences come from the
repairs, the router and the ECO round working on that changed database. Our session reads each worst path
within 13 ps of sign-off. We used probe scripts that were not committed: clock arrivals at every tree pin,
the worst hold path into every endpoint, and setup paths endpoint by endpoint.

Setup
-----

The worst setup endpoint changed. Release 1.4's worst path is a collar compare path of ``u_image_hi``,
``u_collar.expected_compare_q`` to ``u_collar.fail_q``. It had +1.013 ns in release 1.3 and has +0.423 ns
in release 1.4. Both layouts place its cells in the same spots, and its nets have the same routed lengths.
The path is long and weak. A ``nand3b_1`` drives a 570 um Metal3 net and an ``o21ai_1`` drives a 455 um
net, the slew reaches 1.64 ns, and the path runs 1.8 mm of wire, out to x = 1626 um and back to
x = 946 um. On release 1.4 the router laid other ``u_image_hi`` nets (``u_collar.read_q``,
``u_port.addr_q[4]``, ``ren_q``) beside the long net. This doubled its coupling capacitance and added 22%
to its total. The slow edge then ran on through the next three cells. The post-tree estimates read the
path at +0.962 and +0.907 ns, and the route stage's extraction at +1.013 and +0.425 ns, so all of the loss
came in routing:

.. code-block:: text

   net _18925_ (nand3b_1 output), sign-off SPEF, slow       release 1.3    release 1.4
     routed length                                           566 um M3      570 um M3
     total / ground / coupling (SPEF units)                  0.0862 / 0.0625 / 0.0237    0.1049 / 0.0545 / 0.0504
   _37441_/Y delay, slew                                     1.318 / 1.365  1.567 / 1.642 ns
   data path, Q to D                                         5.897 ns       6.511 ns
   launch / capture clock                                    2.014 / 1.838  1.992 / 1.847 ns

No spare cell lies on this path. The nearest cluster (``lane2``, at 1428, 192 um) lies about 100 um south
of the long net. The corridor under ``u_image_hi``
(x = 1000 to 1700 um, y = 250 to 400 um) holds 981 cells in release 1.3 and 980 in release 1.4, two of
them spares. That the spares caused the new neighbours is therefore a hypothesis. The netlist the
router saw differs in the 765 spares and in what the repairs did after them (next paragraph). What we can
show is that the path swings by 0.6 ns on coupling alone.

Without the collar path, release 1.4's worst path would be ``u_prog_even``'s read (+0.573 ns by
sign-off, +0.641 in release 1.3). The other SRAM read paths show that the rest of the loss sits in the
macro clock pins:

.. list-table::
   :header-rows: 1

   * - read path (slow, 130 MHz, our session)
     - SRAM clock pin, 1.3 / 1.4 (ns)
     - slack, 1.3 / 1.4 (ns)
     - cause
   * - ``u_prog_even`` ``rdata_q[26]``
     - 1.142 / 1.261
     - +0.630 / +0.560
     - ECO trim buffer ``sram_clock_eco12631``, 0.047 ns fast, 0.123 ns slow
   * - ``u_prog_odd`` ``rdata_q[14]``
     - 1.140 / 1.260
     - +0.784 / +0.689
     - ECO trim buffer ``sram_clock_eco12632``
   * - ``u_image_lo`` ``rdata_q[32]``
     - 1.108 / 1.186
     - +0.696 / +0.657
     - three spare flops on its ``A_CLK`` leaf
   * - ``u_image_hi`` ``rdata_q[55]``
     - 1.227 / 1.077
     - +0.625 / +0.703
     - ECO took out its trim buffer and leaf buffer

The ECO round trims pins on sign-off's extraction of the routed database. There, ``u_prog_even`` and
``u_prog_odd`` read 0.410 and 0.409 ns ahead at the fast corner, against 0.389 and 0.390 in release 1.3,
just past the 0.40 ns top of the window. A ``buf_2`` of 47 ps at the fast corner costs 123 ps at the slow
corner, all of it taken from the read path. The 20 ps move itself is part of a general shift. The
common tree sinks arrive later in release 1.4, by 19 ps at the slow corner and 9 ps at the fast corner
on average.

Hold cells
----------

For each hold cell we took the worst hold path through it and asked what its endpoint lost against
release 1.3. The cells fall into three new groups:

.. list-table::
   :header-rows: 1

   * - group
     - 1.3
     - 1.4
     - added by
     - cause
   * - ``u_image_lo`` SRAM inputs
     - 0
     - 50
     - repair after the tree
     - spare flops on the ``A_CLK`` leaf, advance estimate 0.390 to 0.362 ns
   * - ``g_lane[2]`` stage-1 gated branch (``_00838_``)
     - 5
     - 87
     - ECO round (86)
     - branch 33 ps later at fast after routing
   * - scan hops launched by a spare flop
     - 0
     - 24
     - repair after the tree (23)
     - spare flops on early nets
   * - other SRAM inputs
     - 74
     - 87
     - mostly after the tree
     -
   * - other flops and scan hops
     - 35
     - 13
     - mostly route and ECO
     -
   * - total
     - 114
     - 261
     -
     -

The spare stage hangs each spare flop on the nearest "ungated leaf" with fewer than 8 loads. It counts as
a load anything that is not a ``sg13g2_buf``, so a net that drives clock gates or an SRAM clock pin counts
as a leaf. Of the 50 spare flops, 25 hang on real flop leaves. Another 20 hang on 12 wide-rule trunk
nets into clock gates, and 5 hang on the advanced branches of two SRAMs (``u_image_lo`` ``A_CLK``,
``u_image_hi`` ``A_BIST_CLK``). Those 25 flops are clocked 0.13 to 0.37 ns early at the fast corner (0.32
to 0.87 ns at slow). Where one of them launches a scan hop into the next chain flop, hold fails (-0.234 ns
on the estimates before the repair). Eighteen such hops took 24 cells.

The three flops of ``lane0`` sit on ``clknet_leaf_3``, a ``buf_2`` that drove only ``u_image_lo``'s
``A_CLK``. They raised its wire from 3.3 to 22.1 fF, over a 134 um reach. The pin's advance at the tree
stage fell by 28 ps at the fast corner (``5_sram_clock.txt``), and the repair after the tree padded 38 of
its inputs with 50 cells at the SRAM margin of 0.07 ns. The same pin costs the ``u_image_lo`` read path 78
ps at slow (table above). Most of these cells are not needed at sign-off. The census finds 92 of the 130
SRAM ``A_DIN`` cells whose paths keep 0 ps or more without them (17 of 67 in release 1.3).

The lane 2 cells pad ``expected_d1`` to ``expected_d2`` and the scan hops between the stage-0 and stage-1
gated branches. In release 1.3 these pairs already ran at +79 ps of nominal skew at the fast corner, with
+27 ps of hold slack and no cell. The class mean hides them, since it sits at +5 ps. Release 1.4's route
put the stage-1 branch 33 ps later at fast (``expected_d2[84]/CLK`` 0.987 to 1.020 ns):

.. code-block:: text

   fast corner, arrival at the output (ns)          1.3      1.4 (route)   1.4 (final)
   clkbuf_3_1__f_clk_trunk11517 (buf_4)             0.4947   0.5043        0.5059
   clkbuf_0__00838_ (below u_stage1_gate)           0.7196   0.7297        0.7320
   wire to clkbuf_2_0_0__00838_/A                   0.0377   0.0521        0.0521
   expected_d2[84]/CLK                              0.9868   1.0173        1.0197
   hold slack of expected_d2[84]/D                  +0.0267  -0.0046       +0.0280 (one hold cell)

Two stages account for most of the 33 ps. The first is the ``buf_4`` at the top, whose net was routed
again with more Metal5 (+9.6 ps). The second is the 1.44 mm wide-rule net below the gate (+14.4 ps of
wire delay at equal length). The ECO round's removal of ``clkbuf_leaf_9_clk_trunk11517``, which hung
``u_image_hi``'s ``A_CLK`` on the same ``buf_4`` net, added 2.4 ps. We have not shown why the router
chose these routes.

The hold margins did not change between the releases (0.02 and 0.05 ns after the tree and on global
routes, 0.01 ns in the ECO round).

The spare flops' reset and scan enable
--------------------------------------

The spare flops take ``RESET_B`` from the root of the core reset tree and ``SCE`` from the ``scan_en``
port net. At the end of the tree stage that root net (``_01148_``, driven by a ``mux2_2``) has 44 pins
instead of 2, with 1.18 pF of estimated wire, and ``scan_en`` has 52 pins instead of 2. The repair after
the tree therefore started from a much worse layout:

.. code-block:: text

   release 1.3                                   release 1.4
   worst slack max -0.89                         worst slack max -1.63
   worst slack min -0.03                         worst slack min -0.38
   tns max -65.36                                tns max -400.62
   Found 266 endpoints with setup violations.    Found 1200 endpoints with setup violations.
   Resized 2324 instances: 935 up, ... 1389 down Resized 3079 instances: 1628 up, ... 1451 down

Of the 1,093 failing ends that our session counts, 834 start at ``u_core_reset.stage4_n``. The repair
mended all of them. Recovery ends at +1.95 ns, above release 1.3's +0.69 ns, but the netlist that the
router received differs in about 750 more resizes and a rebuilt reset tree. We have not separated this
from the spare cells themselves as a cause of the routing changes above.

Fixes for release 1.6
---------------------

- A spare flop hangs only on a flop leaf of the planned tree: a default-rule net whose other loads are
  all ``clk`` flops, with no clock gate and no SRAM pin, and whose driver lies within 30 um. The slot
  is counted in the floor at the tree plan. The spare report fails on a spare flop whose halfway arrival
  differs from its leaf's mean by more than 10 ps, or that sits on a net with a wide rule, a gate or a
  macro pin.
- The spare flops take ``RESET_B`` and ``SCE`` from the net that feeds the same pin of the nearest
  functional register, not from a root net. The report fails on a spare pin whose net spans more than
  100 um.
- The SRAM lead of the tree aims each pin at the middle of the window (0.35 ns at fast), so that the
  routing shift (9 ps mean, tens of ps at single pins) stays inside it. The ECO round adds a trim buffer
  only where a check needs it (the paths into the macro or the hold out of it), not for a pin 10 ps over
  0.40 ns whose read path pays 123 ps at slow. It never takes out a leaf buffer that would hang a pin on
  a net that feeds a clock gate.
- The skew check also holds each pair of gated branches with many paths between them (launch branch to
  capture branch) within 30 ps at fast, besides the class means. In the planned tree, stage-0 and stage-1
  gates of a lane sit at equal depth, and a gate drives nearby leaf buffers rather than a 1.4 mm net.
- The repairs cap the slew and wire length of data nets (for example 0.6 ns at slow, or about 300 um from
  a ``_1`` cell), so that a path like the ``u_image_hi`` collar compare is buffered while it still has
  1 ns of slack and cannot swing by 0.6 ns on its neighbours' coupling. The collar cells that place
  500 um from their fanin are looked at in the same run.

What was not checked
--------------------

We ran no new layout. Several causes above are therefore hypotheses, and each has a run that would decide
it. The first is the link from the spares (and the repair disturbance of the spare reset) to the collar
path's new neighbours and the lane 2 route. A rebuild of release 1.4 with the first two fixes alone
would decide it. It should bring the collar path back near +1.0 ns and the lane 2 branch near +79 ps if
they hold, and otherwise show that they were routing noise. The second is whether the data-net slew cap
fixes the collar path. The first release 1.6 placement would show it, as the path's spread between the
tree estimate and sign-off. We did not time the shift mode's setup or the typical corner. We took the
115 MHz figures as the 130 MHz ones less the 1.003 ns of cycle change, which holds on both layouts to
the picosecond.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
   * - setup, func, slow, 130 / 115 MHz (sign-off)
     - +0.636 / +1.639 ns
     - +0.425 / +1.428 ns
   * - worst endpoint at slow
     - ``u_image_hi`` read, ``rdata_q[55]``
     - ``u_image_hi`` collar, ``fail_q``
   * - collar path ``fail_q``, tree estimate / sign-off
     - +0.962 / +1.013 ns
     - +0.907 / +0.423 ns
   * - ``u_prog_even`` read, sign-off
     - +0.641 ns
     - +0.573 ns
   * - hold cells (census)
     - 114
     - 261
   * - of them after the tree / on global routes / ECO round
     - 69 / 30 / 15
     - 142 / 22 / 97
   * - spare flops on flop leaves / trunk nets / SRAM branches
     - -
     - 25 / 20 / 5
   * - repair after the tree: failing setup ends, worst
     - 266, -0.89 ns
     - 1,200, -1.63 ns
   * - mean sink arrival change, slow / fast
     - -
     - +19 / +9 ps
