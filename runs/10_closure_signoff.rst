Closure sign-off
================

``make signoff THREADS=4 SIGNOFF_FLAGS=--record`` ran from a clean checkout of ceadf39, with an empty
``build/``. This layout carries the frozen outline, the wider middle image gap of run 08, and the RTL
that holds the SRAM enables low in scan test. The sign-off command gave SIGNOFF PASS (29 checks passed;
frozen, rebuilt, levels, faults and record have nothing to judge), and every check of our own passed:
floorplan, utilization, clock trunks and insertion delay at both corners, scan flush, the four-state
reset check on the RTL and the final netlist, the bench with the kit's SRAM models, and electromigration.
No row is left in ``signoff/pending``. The flow took about four minutes and the sign-off command 26, most
of it in DRC.

.. list-table::
   :header-rows: 1

   * - figure
     - 8481e21
     - ceadf39
   * - setup slack, slow, func / shift
     - +1.200 / +27.18 ns
     - +1.352 / +27.28 ns
   * - hold slack, fast, func / shift
     - +0.054 / +0.054 ns
     - +0.041 / +0.046 ns
   * - hold slack, slow, func / shift
     - +0.255 / +0.255 ns
     - +0.226 / +0.275 ns
   * - TNS, every mode and corner
     - 0
     - 0
   * - global route, edges short of tracks
     - 27
     - 0
   * - router and DRC deck violations, LVS
     - 0, 0, clean
     - 0, 0, clean
   * - clock trunk nets with default-width runs (clk, aclk)
     - 2 of 597, 0 of 20
     - 0 of 625, 0 of 22
   * - aclk - clk insertion, slow / fast
     - +33 / +31 ps
     - +39 / +45 ps
   * - power, workload, typical corner
     - 62.37 mW
     - 61.71 mW
   * - IR drop, worst rail, workload
     - 0.44% (5.29 mV)
     - 0.46% (5.52 mV, VSS)
   * - EM at 1.25 times, worst share of the derated limit (Metal1, Metal5)
     - 46.6%, 45.4%
     - 49.1%, 44.9%
   * - synthesized, placed cells
     - 25,484, 36,273
     - 25,572, 36,768
   * - utilization, floorplan / final
     - 52.0% / 55.0%
     - 52.0% / 55.1%
   * - mutants caught, all / control
     - 28 of 30, 19 of 20
     - 29 of 30, 19 of 20

Worst paths
-----------

These excerpts come from the sign-off command's timing reports of this run, printed by
``scripts/path_excerpt.py`` (the slack, the data arrival and required times, and the largest delays of
the data path).

.. code-block:: text

   func/slow_1p08V_125C/setup.rpt
     slack +1.352 ns, group clk, arrival 8.653 ns, required 10.005 ns
       from u_prog_odd.u_macro
       to   u_prog_odd.u_port.g_rdata.rdata_q[4]$_DFFE_PP_/D
       6.740 ns  u_prog_odd.u_macro/A_DOUT[4] (RM_IHPSG13_1P_512x32_c2_bm_bist)
       0.159 ns  _24671_/Y (sg13g2_o21ai_1)
       0.144 ns  _24670_/Y (sg13g2_nand3_1)
   shift/slow_1p08V_125C/setup.rpt
     slack +27.276 ns, group aclk, arrival 14.067 ns, required 41.343 ns
       from s_axi_awvalid
       to   u_axi.req_wdata[24]$_DFFE_PP0P_/D
       0.235 ns  fanout13115/X (sg13g2_buf_1)
       0.200 ns  _21705_/X (sg13g2_and2_1)
       0.176 ns  remap11295/X (sg13g2_and2_2)
   func/fast_1p32V_m40C/hold.rpt
     slack +0.041 ns, group clk, arrival 1.164 ns, required 1.123 ns
       from g_bank[1].u_log.u_write_port.g_din.din_q[19]$_DFF_P_
       to   g_bank[1].u_log.u_macro/A_DIN[19]
       0.171 ns  g_bank[1].u_log.u_write_port.g_din.din_q[19]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
       0.092 ns  hold12434/X (sg13g2_dlygate4sd1_1)
       0.077 ns  rebuffer2933/X (sg13g2_buf_2)
   shift/fast_1p32V_m40C/hold.rpt
     slack +0.046 ns, group aclk, arrival 1.092 ns, required 1.045 ns
       from u_regs.resp_rdata_q[31]$_DFF_PP0_
       to   u_axi.rdata_q[31]$_DFFE_PP0P_/D
       0.203 ns  u_regs.resp_rdata_q[31]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
       0.075 ns  _27904_/Y (sg13g2_a22oi_1)
       0.024 ns  _27905_/Y (sg13g2_inv_1)

Setup in the functional mode is set by the SRAM read path, as planned: 6.74 ns of the slow corner's
8.695 ns period is the program store's clock-to-output, and the read register sits two gates behind it.
In shift the AXI inputs with their 10 ns tester budget set the slack, far from any limit.

At 8481e21 the fast-corner hold of +54 ps was set, in both modes, by scan-data hops between neighbouring
chain flops, for example ``g_bank[1].u_logger.overflow_d6`` into the ``SCD`` pin of
``g_lane[1].u_lane.addr_d4[1]`` (0.177 ns clock-to-output and nothing else on the path). Now the func
mode is set by the write data of the bank 1 log into its macro's ``A_DIN`` (+41 ps, with a hold buffer
and a delay cell already on the path), and the next paths are the ``clk`` to ``aclk`` read data from
``u_regs.resp_rdata_q`` into ``u_axi.rdata_q`` (+46 ps), which carry the 100 ps of port skew in their hold
uncertainty. The same crossing sets hold in shift.

The hold repairs inserted 2,358 cells: 1,433 in the repair stage after the tree (20 in its first pass and
1,413 in the pass after the rebuffer chains are removed) and 925 in the route stage after global routing.
The ECO round inserted none. By type they are
1,417 ``sg13g2_buf_1``, 92 ``sg13g2_buf_2``, 23 ``sg13g2_buf_4``, 152 ``sg13g2_dlygate4sd1_1``, 168
``sg13g2_dlygate4sd2_1`` and 506 ``sg13g2_dlygate4sd3_1`` (instances named ``hold*`` in ``7_final.v``).

Congestion
----------

Global routing ended with no edge short of tracks, and 2,274 tracks over the adjusted capacity on 1,158
gcell edges, all with free tracks left. Of the overflow that its congestion report lists, 1,026 tracks lie
in the 40 um gap between ``u_code`` and the east logger column and 900 in the middle image gap. The
tightest area, (1684.8, 1051.2) to (1713.6, 1080.0) um at 127% of what detailed routing can fill, is in the
first of these. No clock trunk runs narrow there, and detailed routing finished with no violation.

What was not run
----------------

``make handoff`` was not part of this run. The hold figures above are sign-off's; our own insertion-delay
check reads the same SPEF as sign-off but is not a timing sign-off.
