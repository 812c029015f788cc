Release 1.4: the spare plan and its placements
==============================================

Release 1.4 adds spare cells to release 1.3's layout, with RTL, constraints, floorplan, grid and both
grades unchanged. This record gives the plan's numbers, the placements with and without spares that
fixed where the spares go in, the reach and free spares of the candidate layout, and the paper mapping of
release 1.1's change. The mix, places and rules are in ``doc/floorplan.rst``, section Spare cells.

Cluster places
--------------

The control registers of release 1.3's routed placement (3,058 flops of the register file, scheduler,
decoder, loggers, fuse port and the lanes' stop and compare registers) were covered with a greedy set
cover over a 10 um grid, keeping out of 50 um bins where the read buses use half of the Metal3 to Metal5
tracks or more. Four places were fixed first: three for the register file's clusters and one for the
``aclk`` cluster at the AXI slave. A probe script (not committed) gave:

.. list-table::
   :header-rows: 1

   * - cover radius
     - clusters
     - spare area, about
   * - 250 um
     - 25
     - 11,350 um2, over the 11,000 um2 cap
   * - 260 um
     - 24
     - 10,930 um2
   * - 270 um
     - 22
     - 10,080 um2

We took the 270 um cover, which keeps 925 um2 of the cap free. The loggers' registers are not where the
floorplan's regions put them: the placer draws a large share of each logger's flops towards the middle
and the east of the die, and the scheduler's port registers sit on the south edge. The clusters follow the
registers, not the regions.

Placements with and without spares
----------------------------------

All runs below use release 1.3's settings (``-load_ratio 0.8``, 50 ps skew limit), 8 threads, from the
same synthesized netlist. The tree figures are those of ``5_cts_tree.txt`` and ``5_cts_insertion.txt``.

.. list-table::
   :header-rows: 1

   * - run
     - tree buffers
     - tree levels
     - ``clk`` insertion, slow / fast (ns)
     - note
   * - no spares (release 1.3, ``SPARES=0``)
     - 1,360
     - 6 to 11
     - 1.831 / 0.817
     - same placement DEF as release 1.3
   * - spares after the first global placement, flops on the clock ports
     - 1,978
     - 7 to 15
     - 2.117 / 0.944
     - other cells 729,552 um2 after the tree repair
   * - as above, spare flops off the clock until the tree is built
     - 1,902
     - 8 to 17
     - 2.259 / 1.009
     -
   * - as above, spare cells removed again before the tree
     - 1,902
     - 8 to 17
     -
     - placement differs from release 1.3's by 264 flops, 12 um at most
   * - spares at the end of the tree stage (release 1.4)
     - 1,360
     - 6 to 11
     - 1.831 / 0.817
     - the tree is release 1.3's

The third and fourth rows show that the tree builder answers the small change of the placement, not the
spares themselves: it put 160 of the 166 clock gates elsewhere than in release 1.3's tree, up to 800 um
away, and built a deeper top tree. Four
other tree settings on the spare placement (a sink cluster diameter of 60 or 120 um, a load ratio of 0.7
or 0.9) gave 1,728 to 2,408 buffers, so we did not look for a setting and moved the spares behind the
tree instead. The 130 MHz slack after the tree repair is +0.539 ns against +0.535 for release 1.3, and
global routing ends with no overflow on both layouts (894 against 817 tracks over capacity before the
last pass, none short after it).

Candidate layout
----------------

The candidate is built by commit c4c47f1 (final DEF MD5 ``4c36e4d43c305fed0cd47a88f513b49a``). Its spare
report (``make spare_report``):

.. code-block:: text

   Reach from each control register to the nearest complete cluster
   unit       registers worst (um) cluster   register
   regs             621      272.0 regs2     u_regs.g_config[7].g_byte[0].g_gated.value_q[4]$_DFF_PP1_
   note: regs reaches 272.0 um, over the aim of 250 um
   scheduler        284      244.8 lane1     u_scheduler.port_addr[3]$_DFFE_PP_
   decoder          321      268.4 dec0      u_decoder.host_even_pipe[1]$_DFF_PP0_
   note: decoder reaches 268.4 um, over the aim of 250 um
   logger0          414      271.1 dec0      g_bank[0].u_logger.element_d8[5]$_DFF_PP0_
   note: logger0 reaches 271.1 um, over the aim of 250 um
   logger1          414      265.9 dec0      g_bank[1].u_logger.element_d6[4]$_DFF_PP0_
   note: logger1 reaches 265.9 um, over the aim of 250 um
   logger2          414      264.8 dec1      g_bank[2].u_logger.log_overflow[13]$_DFFE_PP0P_
   note: logger2 reaches 264.8 um, over the aim of 250 um
   logger3          414      269.6 dec1      g_bank[3].u_logger.log_overflow[4]$_DFFE_PP0P_
   note: logger3 reaches 269.6 um, over the aim of 250 um
   fuse              68      265.0 fuse      u_fuse.data_q[17]$_DFFE_PP_
   note: fuse reaches 265.0 um, over the aim of 250 um
   lane0             27      271.6 lane0     g_lane[0].u_lane.group_fail_d4[16]$_DFF_PP0_
   note: lane0 reaches 271.6 um, over the aim of 250 um
   lane1             27      275.8 lane0     g_lane[1].u_lane.group_fail_d4[14]$_DFF_PP0_
   note: lane1 reaches 275.8 um, over the aim of 250 um
   lane2             27      251.6 log0b     g_lane[2].u_lane.fail_banks$_DFF_PP0_
   note: lane2 reaches 251.6 um, over the aim of 250 um
   lane3             27      231.7 lane2     g_lane[3].u_lane.group_fail_d4[0]$_DFF_PP0_
   worst reach 275.8 um, g_lane[1].u_lane.group_fail_d4[14]$_DFF_PP0_ (lane1) to lane0

   spare cell area 10075.4 um2 (limit 11000), other cell area 719208.2 um2 (limit 731000)
   clk chains 475 to 476 flops
   PASS spare_report: 765 spare cells, worst reach 275.8 um, spare area 10075 um2

Ten of the twelve units pass the 250 um aim by up to 26 um; none is over 300 um. The 765 spare cells are
50 flops, 546 gates and 169 tie cells (163 low, 6 high), all free; every tie cell has 8 loads or fewer.
The other cells come to 719,208 um2, 1,564 um2 below release 1.3's whole cell area, so the spares hide no
growth. Of the 50 spare flops, 47 lie within 300 um of the chain flop they precede; three are 930 um or
less from it, because the chains must stay within one flop of each other (review row 71).

Paper mapping
-------------

``make spare_mapping`` maps each list of ``eco/changes`` onto the free spares, nearest first from the
centre of the register file's flops (802.7, 676.3 um):

.. list-table::
   :header-rows: 1

   * - change
     - cells
     - mapped
     - clusters used
     - worst distance
     - missing
   * - stop on fail, release 1.1
     - 49
     - 49, the ``or4`` as ``nor2`` + ``nor2`` + ``nand2``
     - ``regs0``, ``regs1``, ``regs2``
     - 239.7 um
     - none
   * - ELEMENTS fix
     - 6
     - 6
     - ``regs0``
     - 101.3 um
     - none

Release 1.1's list takes 51 spares, among them 3 of the 6 flops, all 6 ``buf_4`` and 6 of the 9 ``and3``
and ``and4`` of the three register-file clusters, so that mix carries it with little to spare in those
types. The mapping works by type and distance alone. It does not prove a change's timing or its routes,
which the trial below does for one change.
