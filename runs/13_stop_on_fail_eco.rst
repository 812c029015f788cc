Stop-on-fail ECO
================

Release 1.1 adds the stop-on-fail option (``STOP_ON_FAIL`` at 0028 and ``STATUS.stopped``,
``doc/interface.rst``) as a functional ECO on release 1.0's final database. The RTL and testbench change
is ``eco/stop_on_fail.patch``; ``eco/stop_on_fail.tcl`` makes the layout change. This record covers the
ECO's first layouts and its recorded sign-off, ``make eco_signoff SIGNOFF_FLAGS=--record`` on 841a912.
The layout has not changed since its third run, and a whole sign-off of the same layout at 54ace42 (with
the RTL-only patch and the release 1.0 bench) gave the same layout figures.

The change
----------

The patch adds three registers to ``fbist_regs``: ``stop_enable_q`` (the option, written only while idle),
``fail_seen_q`` (the OR of the four lanes' ``fail_banks`` flags, one register stage) and ``stopped_q``
(the sticky status bit). ``test_abort_q`` now also loads the stop request, so the stop acts exactly as an
abort taken in cycle 7 after the failing read's command. The other four registers whose next state
changes are the response's ``resp_error_q[1:0]`` and ``resp_rdata_q[0]`` and ``[7]``, since 0028 now
answers OKAY with the option's value and ``STATUS`` bit 7 reads the stopped flag.

We chose the register stage after the lanes' flags so that the flags, which sit at the compare lanes up
to 1.2 mm from ``test_abort_q``, have a cycle of their own. The worst path through the ECO's cells is
not that one but the status read, below.

The patch synthesized from the patched RTL has 25,676 cells against 25,497 for release 1.0, but the ECO
does not use that netlist: the layout script maps the patch by hand onto the routed netlist, in 40 gates,
3 scan flops and 6 tap buffers, and the proof against the patched RTL decides whether the mapping is
right. ``make eco_equivalence`` proves the ECO's final netlist equal to the patched RTL, and the same
proof of release 1.0's final netlist against the patched RTL fails, as it must (the verdicts are quoted
in ``tools/README.rst``).

Layout runs
-----------

.. list-table::
   :header-rows: 1

   * - run
     - result
     - cause and fix
   * - first
     - stopped in the electrical repair: ``set_dont_touch`` named fill cells that ``remove_fillers`` had
       already deleted
     - the start cells and nets are listed after the fill is removed
   * - second
     - routed, 43 cells added; the ECO's report showed fanout 10 at ``u_axi.req_write``, 10 at the reset
       net of ``test_abort_q`` and 9 at its clock leaf, over the kit's limit of 8
     - several patch gates on one start net share a tap buffer, each new register takes its clock and
       reset from the nearest leaf of the same root with room, and the script stops if a start net would
       still pass the limit
   * - third and since
     - routed, 49 cells added, no electrical violation; the structure and frozen checks first failed on a
       cell and a net both named ``eco_active``
     - the patch's nets are named ``eco_net_*``

The final run, from ``build/fbist_stop_on_fail/logs/eco_layout.log`` and ``reports/7_final_changes.txt``:

.. code-block:: text

   scan: u_regs.stop_enable_q$_DFFE_PP0P_ joins chain 6 at position 109, ahead of u_regs.test_abort_q$_DFF_PP0_, 11.4 um away
   scan: u_regs.fail_seen_q$_DFF_PP0_ joins chain 6 at position 112, ahead of u_scheduler.stage_valid\[0\]$_DFF_PP0_, 5.2 um away
   scan: u_regs.stopped_q$_DFFE_PP0P_ joins chain 6 at position 105, ahead of u_scheduler.timer\[4\]$_DFFE_PP0P_, 5.7 um away
   patch, before repair: setup 0.957 ns, hold 0.111 ns
   patch, after repair: setup 0.957 ns, hold 0.111 ns
   ECO: 98 nets to route again
   patch, extracted: setup 1.506 ns, hold 0.157 ns
   cells added 49, removed 0, resized 0, moved 0; nets routed again 98

The script's two guards were seen to stop it on a copy of the script: without the tap buffers it
stops with ``write (u_axi.req_write) would drive 10 sinks``, and with the fanout limit set to 6 it stops
with ``no CLK leaf from clk with room for another sink within 100 um``.

No repair was needed: the patch's slack on global-route estimates was above the script's 50 ps hold and
100 ps setup margins, so neither ``repair_timing`` ran, and ``repair_design`` repaired no net. Detailed routing of the 98 nets took 2 s and ended with no violation, and no antenna was
found. The whole stage takes about 15 s on four threads.

Frozen check
------------

Sign-off compares the ECO's final DEF with release 1.0's (``[frozen]`` in
``signoff/fbist_stop_on_fail.toml``). It counts 121 nets rerouted, 23 more than the 98 whose wires the
script removed, so the router also changed wires of neighbouring nets.

.. code-block:: text

   PASS  frozen       7 of 7 items passed
         note: clock_tree: frozen.except allows 3 changes
   placement 0 changes; ports 0 changes; pins 0 changes; pin_order 0 changes; outline 0 changes;
   clock_tree 0 changes; listed: 0 frozen.except names that match no change
   cells_added=49 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=121

The ECO's own goals (no cell moved, removed or resized, at most 80 added) pass.

Worst paths through the ECO
---------------------------

``make eco_paths`` times every path through the 49 cells' outputs on sign-off's parasitics of the
recorded run. The worst setup path is the status read that the new OR gate joins at the end of an
existing address-decode path; the worst hold path is a new scan hop.

.. code-block:: text

   func_slow, setup
   Startpoint: u_axi.req_addr[15]$_DFFE_PP0P_ (aclk)   Endpoint: u_regs.resp_rdata_q[7]$_DFF_PP0_ (clk)
      0.300    8.455 v eco_rdata7/X (sg13g2_or2_1)
               1.368   slack (MET)
   func_fast, hold
   Startpoint: u_regs.stopped_q$_DFFE_PP0P_   Endpoint: u_scheduler.timer[4]$_DFFE_PP0P_ (SCD)
      0.241    0.912 v u_regs.stopped_q$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
               0.142   slack (MET)

.. list-table::
   :header-rows: 1

   * - scene
     - setup through the ECO (ns)
     - hold through the ECO (ns)
   * - func slow / typical / fast
     - +1.368 / +4.098 / +5.605
     - +0.562 / +0.281 / +0.142
   * - shift slow / typical / fast
     - +32.673 / +35.403 / +36.910
     - +0.562 / +0.281 / +0.142

Sign-off
--------

.. code-block:: text

   figures: ... synth_cells=25663 die_area_um2=3.6393e+06 core_area_um2=3.5546e+06 cell_area_um2=7.3967e+05
   wire_length_um=3.4683e+06 power_mw=61.734 period_ns=8.695 setup_slack_ns=1.3531 hold_slack_ns=0.041534
   timed_endpoints=36817 ... compare_gbps=58.884
   SIGNOFF PASS fbist-stop_on_fail: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1 (ECO)
   * - setup, func slow / fast
     - +1.352 / +4.03 ns
     - +1.353 / +4.025 ns
   * - setup, shift slow / fast
     - +27.28 / +28.75 ns
     - +27.27 / +28.75 ns
   * - hold, func fast / slow
     - +0.041 / +0.226 ns
     - +0.042 / +0.226 ns
   * - hold, shift fast / slow
     - +0.046 / +0.275 ns
     - +0.048 / +0.266 ns
   * - TNS
     - 0
     - 0
   * - power, workload with the option clear, typical
     - 61.71 mW
     - 61.73 mW
   * - IR drop at the workload, 1.25 times
     - 0.46% (5.52 mV VSS), 0.58%
     - 0.46% (5.52 mV VSS), 0.58%
   * - EM at 1.25 times, worst share of the derated limit
     - Metal1 49.1%, Metal5 44.9%, Via1-4 22.5%, TopVia1 15.8%, TopMetal1 8.6%
     - Metal1 49.1%, Metal5 45.0%, Via1-4 22.5%, TopVia1 15.8%, TopMetal1 8.6%
   * - clock trunks (our check)
     - 0 of 625 ``clk``, 0 of 22 ``aclk`` narrow
     - the same
   * - ``aclk`` - ``clk`` insertion, slow / fast
     - +39 / +45 ps
     - +38 / +45 ps
   * - placed cells
     - 36,768
     - 36,817
   * - DRC, LVS, antennas, router markers
     - 0, clean, 0, 0
     - 0, clean, 0, 0
   * - coverage, lines / branches
     - 98.5% / 98.0%
     - 98.7% / 98.3%
   * - mutants, all / control
     - 29 of 30 / 19 of 20
     - 29 of 30 / 19 of 20 (survivors 22 and 92, the same two mutants as release 1.0's 21 and 92)
   * - throughput, workload
     - 512 bits a cycle, 58.88 Gb/s
     - the same, with the option clear

The whole sign-off of the same layout at 54ace42, which still ran release 1.0's bench on the patched
RTL, gave 98.0% of lines and 97.3% of branches; the stop run brings both above release 1.0's.

Every check of our own passed on the ECO's layout in the same run: floorplan (18 rules; chain 6 is now
475 flops long, within the 9 allowed), utilization (55.13% final), clock trunk width and insertion delay
at both corners, the scan flush of all 16 chains with the three new flops, the four-state reset check on
the patched RTL and the ECO's netlist, the kit-model bench (12 runs on the patched RTL in both simulators
and on the ECO's netlist), and EM.

Masks
-----

``make eco_masks`` (``scripts/gds_mask_diff.py``) compares the merged GDS of the two layouts layer by
layer on the flattened top cell, with an XOR of the merged shapes around every changed placement. 14
drawn layers differ, from the wells to Metal5, because the ECO adds cells rather than rewiring spare
ones; the Metal1 pin and label layers differ too but are not masks. TopVia1 and TopMetal1, which carry
the grid, are unchanged.

.. code-block:: text

   layer   name                 shapes before  shapes after  XOR area (um2)  result
   1/0     Activ.drawing              9903380       9903604         434.067  differs
   5/0     GatPoly.drawing            6822673       6822884         526.569  differs
   6/0     Cont.drawing              16562678      16564191          25.830  differs
   8/0     Metal1.drawing            14535499      14536135         391.006  differs
   10/0    Metal2.drawing             7587933       7588580         575.050  differs
   14/0    pSD.drawing                1643473       1643573           4.870  differs
   19/0    Via1.drawing               5295412       5295604          12.013  differs
   29/0    Via2.drawing               2604265       2604481          17.417  differs
   30/0    Metal3.drawing             3051120       3051758        1682.979  differs
   31/0    NWell.drawing              1241605       1241650           4.842  differs
   49/0    Via3.drawing               1388285       1388454           8.700  differs
   50/0    Metal4.drawing              273672        274112        1120.196  differs
   66/0    Via4.drawing                407422        407533           5.740  differs
   67/0    Metal5.drawing               59325         59502        1158.662  differs
   125/0   TopVia1.drawing             112603        112603           0.000  same
   126/0   TopMetal1.drawing            18207         18207           0.000  same
   Layers that differ (16 of 35): ... and 8/2 Metal1.pin, 8/25 Metal1.label

The script was seen to fail on a missing file, a file that is not GDS, two top cells, a missing top cell,
unequal database units and a missing layer map, and to find a single 2 x 0.5 um box added on Metal4
(1.000 um2 on 50/0 alone) and a removed ``sg13g2_inv_1`` placement. A GDS compared with itself gives no
difference. The comparison took 16 s; a full XOR of every layer in tiles gave the same table in 370 s.

What was not run or not checked
-------------------------------

- The ECO's cells were not placed by the router's own placer, so their places are the legalizer's next
  free sites to the mean of the cells they join; the close-up (``doc/eco_closeup.png``) shows them.
- No spare cells existed in release 1.0, so the change costs base layers, not only metal.
- The patch's gates were chosen by hand; no attempt was made to share logic with the existing address
  decode, which would have taken fewer cells but changed start nets' drivers.
