Release 1.3: sign-off of both grades from a clean checkout
==========================================================

Commit abb9e28 holds release 1.3's RTL, constraints, configurations and flow. On a clean clone of it, with
an empty ``build/``, we ran in turn:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record THREADS=8
   make power_read THREADS=4 POWER_CORNER=slow_1p08V_125C      (side by side with the next)
   make power_read THREADS=4 POWER_CORNER=fast_1p32V_m40C
   make power_read THREADS=4 POWER_GRADE=130 POWER_CORNER=slow_1p08V_125C
   make power_mbist THREADS=4 POWER_GRADE=130
   make handoff THREADS=4

``make signoff`` took 60 minutes (3,597 s). It rebuilt the layout from synthesis at 7.692 ns, ran
sign-off's slack check of the routed database with the 130 MHz configuration for the ECO round (54 s),
ran the round (11 s), and signed the final layout off twice. The final DEF came out byte for byte as in
the working build that the run records of ``runs/17_release_1_3_timing.rst`` describe (MD5
``f7f002602cd5e065502fad992aaf4c1b``), and the 115 MHz report's 115 figures equal that build's but for
the simulation time. ``--record`` wrote the figures of both configurations to ``runs/signoff.csv``
(24 each), which the commits after abb9e28 carry; the record check had nothing to compare in this run.

.. code-block:: text

   signoff 1.6d: fbist (block, ihp-sg13g2)
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          14 of 14 items passed
   PASS  drc          3 of 3 items passed, 1534 s
   PASS  goals        6 of 6 items passed
   SIGNOFF PASS fbist: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: ... period_ns=8.695 setup_slack_ns=1.531 hold_slack_ns=0.010554 power_mw=63.491
            cell_area_um2=7.2089e+05 compare_gbps=58.884 synth_cells=25896

   signoff 1.6d: fbist-130 (block, ihp-sg13g2)
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          14 of 14 items passed
   PASS  drc          3 of 3 items passed, 1537 s
   PASS  goals        6 of 6 items passed
   SIGNOFF PASS fbist-130: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: ... period_ns=7.692 setup_slack_ns=0.528 hold_slack_ns=0.010554 power_mw=71.768
            ir_drop_pct=0.462 cell_area_um2=7.2089e+05 compare_gbps=66.563

Our checks, in the same run:

.. code-block:: text

   PASS utilization 52.13% at the floorplan, target 52.0 +/- 3.0
   PASS utilization 54.57% at the final layout, reported only
   PASS trunk_width_clk    clk: 450 trunk nets, 1060 leaf nets; 0 without the rule, 0 with narrow wire, 0 routed below Metal3
   PASS trunk_width_aclk   aclk: 25 trunk nets, 14 leaf nets; 0 without the rule, 0 with narrow wire, 0 routed below Metal3
   PASS insertion_slow     aclk - clk = 12 ps at the slow corner (limit 100)
   PASS insertion_fast     aclk - clk = 24 ps at the fast corner (limit 100)
   scan_flush: PASS
   xcheck: PASS (RTL and final netlist)
   bench_kit: every run passed
   hold_census: PASS 126 hold cells, limit 1000
   clock_skew: FAIL mean nominal skew of flop D, input port to clk in func_slow is +74 ps, beyond +-30
   clock_skew: FAIL mean nominal skew of flop D, input port to clk in func_fast is +48 ps, beyond +-30
   clock_skew: FAIL SRAM clock advance of g_bank[1].u_colcnt.u_macro/A_BIST_CLK at fast (+408 ps) outside 300,400
   clock_skew: FAIL SRAM clock advance of u_image_hi.u_macro/A_CLK at fast (+271 ps) outside 300,400
   clock_skew: FAIL, 6 limits failed (the two class means in both modes, and the two pins)
   check_em: PASS (115 MHz, typical)
   check_em: PASS (130 MHz, typical)
   check_em: PASS (130 MHz, fast)
   signoff signoff/fbist.toml signoff/fbist_130.toml: failed: check_skew

Both configurations pass. ``make signoff`` fails on our skew check alone, whose targets stand in
``signoff/pending`` with the builds that tried them (``runs/17_release_1_3_timing.rst``).

Worst paths (sign-off, both modes at both corners, the functional mode at both grades):

.. list-table::
   :header-rows: 1

   * - check
     - 130 MHz
     - 115 MHz
   * - setup, func, slow
     - +0.528 ns
     - +1.531 ns
   * - setup, func, fast
     - +3.010 ns
     - +4.013 ns
   * - setup, shift, slow / fast (40 ns at both)
     - +27.172 / +28.748 ns
     - the same
   * - hold, func, fast / slow
     - +0.0106 / +0.0629 ns
     - the same
   * - hold, shift, fast / slow
     - +0.0106 / +0.1886 ns
     - the same

TNS is 0 in every mode and corner. The worst setup path at 130 MHz runs from ``u_image_hi``'s macro to
its read register (``rdata_q[55]``): the macro's access time and two cells. That macro's ``A_CLK`` is the
pin that our skew check finds too little ahead (0.271 ns at the fast corner, 0.655 ns at the slow one,
against 0.30 ns); more advance would give this path the time and cost hold cells at its inputs.

Power and hand-off
------------------

The power runs gave 53.145 mW (slow) and 77.175 mW (fast) at 115 MHz, 60.068 mW (slow) at 130 MHz and
68.752 mW for MBIST at 130 MHz, each with our EM check passing at its own scale, the same figures as in
the working build (``doc/power.rst``). ``make handoff`` first stopped in ``scripts/handoff_readme.py``,
which could not name the 130 MHz views (``fbist_func_130_slow.lib``); with the script of commit 6a41d87
copied into the checkout it built the folder and passed its reading check:

.. code-block:: text

   check_handoff: 24 passed, 0 failed
   handoff: 30 files in build/fbist/handoff

The folder holds the views of both grades: ``fbist_func.sdc`` and ``fbist_func_{slow,typical,fast}.lib``
at 115 MHz, ``fbist_func_130.sdc`` and ``fbist_func_130_*.lib`` at 130 MHz, the shift mode's once, and
``em.txt``, ``em_130.txt`` and ``em_130_fast.txt``. Against release 1.2's folder, ``make views_compare``
(115 MHz and shift views) finds every arc kept and none gained (1,908 in the functional view), with the
largest moves at the slow corner 0.52 ns of clock-to-output at ``s_axi_rdata[29]`` and 0.86 ns of the
``rst_n`` setup constraint. The abstract differs from release 1.2's in the pins' antenna figures and the
cut-outs of the routing obstruction along the edges; pins, outline and taps are the same.

Masks against release 1.2's merged GDS (``make masks``): 16 drawn layers differ, NWell, Activ, GatPoly,
pSD, Cont, Metal1 to Metal5, Via1 to Via4, TopVia1 and TopMetal1 (with the Metal1 pins and labels, the
text layer and the diode recognition layer); the TopMetal1 pins are the same. It is a full-layer revision.

The commit with the recorded figures
------------------------------------

Commit e2435ac adds the recorded figures of both configurations to abb9e28 (with the records and
documents). ``make signoff THREADS=8`` on a clean clone of it, started at the end of the session, rebuilt
the same final DEF (MD5 ``f7f002602cd5e065502fad992aaf4c1b``) and passed the 115 MHz configuration with
the record check comparing every figure:

.. code-block:: text

   route_timing: done in 58 s
   eco: done in 12 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS fbist: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS fbist-130: 30 passed; not applicable: frozen, rebuilt, levels, faults

Both configurations passed with the record check. Our checks of that run had not ended when the
session's results were written (the skew check fails there as in runs above), so they are not recorded.
