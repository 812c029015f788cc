Release 1.3: the release run of both grades from a clean checkout
==================================================================

Commit bfe61b9 holds release 1.3's RTL, constraints, configurations and flow: the first candidate's
(abb9e28, ``18_release_1_3.rst``) with the skew check's port reference and the ECO round's SRAM clock trim
(``19_release_1_3_skew.rst``). Commit 9c33219 adds the recorded figures and documents to it and is the
release commit.

The candidate run
-----------------

On a clean clone of bfe61b9, with an empty ``build/``, we ran in turn:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record THREADS=8
   make power_read THREADS=3 POWER_CORNER=slow_1p08V_125C          (side by side with the next column,
   make power_read THREADS=3 POWER_CORNER=fast_1p32V_m40C           while sign-off ran)
   make power_read THREADS=3 POWER_GRADE=130 POWER_CORNER=slow_1p08V_125C
   make power_mbist THREADS=3
   make power_mbist THREADS=3 POWER_GRADE=130
   make power_program THREADS=3
   make power_program THREADS=3 POWER_GRADE=130
   make power_shift THREADS=3
   make power_split THREADS=3
   make power_split THREADS=3 POWER_GRADE=130

``make signoff`` took 77 minutes (4,636 s; the power runs shared the machine with it). It rebuilt the
layout from synthesis at 7.692 ns; the final DEF (MD5 ``a08e4a50b09e245f856848ef9ba7b6d2``) is byte for
byte the working build's from the same commit. The ECO round trimmed two SRAM clock pins and repaired 15
hold ends:

.. code-block:: text

   u_image_hi.u_macro/A_CLK                   0.272  behind; trim buffer taken out (0.045 ns), about 0.316
   g_bank[1].u_colcnt.u_macro/A_BIST_CLK      0.407  ahead; sram_clock_eco12993 in front (0.047 ns), about 0.360
   [INFO RSZ-0032] Inserted 15 hold buffers.
   ECO: 43 nets to route again

Sign-off signed the final layout off twice. ``--record`` wrote the figures of both configurations to
``runs/signoff.csv`` (24 each), which 9c33219 carries.

.. code-block:: text

   signoff 1.6d: fbist (block, ihp-sg13g2)
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          14 of 14 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        6 of 6 items passed
   SIGNOFF PASS fbist: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: ... period_ns=8.695 setup_slack_ns=1.6387 hold_slack_ns=0.01055 power_mw=63.491
            cell_area_um2=7.2077e+05 compare_gbps=58.884 synth_cells=25896

   signoff 1.6d: fbist-130 (block, ihp-sg13g2)
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          14 of 14 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        6 of 6 items passed
   SIGNOFF PASS fbist-130: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: ... period_ns=7.692 setup_slack_ns=0.63571 hold_slack_ns=0.01055 power_mw=71.769
            cell_area_um2=7.2077e+05 compare_gbps=66.563

Our checks, in the same run:

.. code-block:: text

   floorplan: 18 passed, 0 failed
   PASS utilization 52.13% at the floorplan, target 52.0 +/- 3.0
   PASS utilization 54.57% at the final layout, reported only
   PASS trunk_width_clk    clk: 449 trunk nets, 1061 leaf nets; 0 without the rule, 0 with narrow wire, 0 routed below Metal3, 0 unrouted; 134842 um wide, 1010 um of pin access
   PASS trunk_width_aclk   aclk: 25 trunk nets, 14 leaf nets; 0 without the rule, 0 with narrow wire, 0 routed below Metal3, 0 unrouted; 3892 um wide, 33 um of pin access
   PASS insertion_slow     aclk - clk = 12 ps at the slow corner (limit 100), parasitics extracted, 7_final.spef
   PASS insertion_fast     aclk - clk = 24 ps at the fast corner (limit 100), parasitics extracted, 7_final.spef
   scan_flush: PASS
   xcheck: PASS (RTL and final netlist)
   bench_kit: every run passed
   hold_census: PASS 114 hold cells, limit 1000
   clock_skew: PASS
   check_em: PASS (115 MHz, typical)
   check_em: PASS (130 MHz, typical)
   check_em: PASS (130 MHz, fast)
   signoff signoff/fbist.toml signoff/fbist_130.toml: every check passed

Timing
------

Worst slack (sign-off, both modes at both corners, the functional mode at both grades; TNS 0 in every
mode and corner):

.. list-table::
   :header-rows: 1

   * - check
     - 130 MHz
     - 115 MHz
   * - setup, func, slow
     - +0.636 ns
     - +1.639 ns
   * - setup, func, fast
     - +3.010 ns
     - +4.013 ns
   * - setup, shift, slow / fast (40 ns at both)
     - +27.172 / +28.748 ns
     - the same
   * - hold, func, fast / slow
     - +0.0106 / +0.0711 ns
     - the same
   * - hold, shift, fast / slow
     - +0.0106 / +0.1885 ns
     - the same

The worst setup path at 130 MHz runs from ``u_image_hi``'s macro to its read register (``rdata_q[55]``),
+0.636 ns; the next is ``u_prog_even``'s read (+0.641 ns). The worst hold path at the fast corner, in
both modes, is a scan hop between two lanes (``g_lane[0]`` ``difference_d3[51]`` to ``g_lane[1]``
``expected_d1[23]``), +10.6 ps.

Skew by design (``make check_skew``, sign-off's parasitics and port references; mean nominal skew, ps,
slow / fast): clk to clk +2 / +5, scan hops -0 / +0, flash input to clk +2 / +6, aclk to clk +41 / -3,
clk to aclk -54 / +22. The 52 SRAM clock pins lie 0.315 to 0.396 ns ahead of their launchers at the fast
corner. The hold census: 114 cells, 1,526 um2, 108 endpoints.

Power
-----

``make power_split`` repeats sign-off's figure of each folder to the last digit (mW, total / hold cells /
clock network / SRAMs / rest):

.. list-table::
   :header-rows: 1

   * - grade, corner
     - total
     - hold cells
     - clock network
     - SRAMs
     - rest
   * - 115 MHz, slow
     - 53.146
     - 0.022
     - 14.345
     - 1.503
     - 37.277
   * - 115 MHz, typical
     - 63.491
     - 0.028
     - 17.773
     - 1.550
     - 44.141
   * - 115 MHz, fast
     - 77.176
     - 0.035
     - 21.857
     - 2.104
     - 53.180
   * - 130 MHz, slow
     - 60.069
     - 0.025
     - 16.214
     - 1.697
     - 42.133
   * - 130 MHz, typical
     - 71.769
     - 0.031
     - 20.090
     - 1.752
     - 49.896
   * - 130 MHz, fast
     - 87.236
     - 0.040
     - 24.707
     - 2.377
     - 60.112

Other activities at the typical corner (``make power_*``, each with our EM check passing at its own
power): MBIST 60.823 mW (115 MHz) and 68.752 mW (130 MHz); the program element 29.407 mW and 33.240 mW,
worst drop 0.22% and 0.25%; scan shift 25.316 mW (40 ns at both grades), worst drop 0.13%.

Drop and electromigration (our EM check; worst share of the derated limit at 1.25 times the workload,
VDD / VSS):

.. list-table::
   :header-rows: 1

   * - layer
     - 115 MHz, typical
     - 130 MHz, typical
     - 130 MHz, fast
   * - Metal1
     - 47.3% / 40.9%
     - 53.4% / 46.3%
     - 58.7% / 50.7%
   * - Metal5
     - 43.4% / 44.2%
     - 49.0% / 49.9%
     - 54.0% / 55.0%
   * - Via1 to Via4 rail stacks
     - 16.0% / 15.9%
     - 18.1% / 18.0%
     - 19.4% / 19.8%
   * - TopVia1 strap crossings
     - 15.8% / 11.1%
     - 17.8% / 12.6%
     - 19.7% / 13.9%
   * - TopMetal1
     - 8.5% / 8.7%
     - 9.6% / 9.9%
     - 10.6% / 10.9%
   * - drop at 1.25 times (VDD / VSS)
     - 0.46% / 0.51%
     - 0.52% / 0.58%
     - 0.52% / 0.58%

Sign-off's drop: 0.41% at 115 MHz and 0.46% at 130 MHz (typical, at the workload's power). The tap
currents at 130 MHz (larger rail, 1.25 times, typical / fast / MBIST, mA) and the TopVia2 cuts and
TopMetal2 width for the largest: north 1 17.75 / 19.64 / 17.24, 5 cuts, 2.92 um; north 2 11.03 / 12.17 /
11.85, 3, 1.81 um; north 3 13.35 / 14.80 / 17.50, 5, 2.60 um; south 1 17.11 / 18.89 / 12.52, 5, 2.81 um;
south 2 17.09 / 18.85 / 14.62, 5, 2.80 um (``doc/integration.rst``).

The release commit from a clean checkout
----------------------------------------

On a clean clone of 9c33219, with an empty ``build/``, we ran in turn:

.. code-block:: text

   make signoff THREADS=8                                             4,078 s
   make power_read THREADS=4 POWER_CORNER=slow_1p08V_125C              252 s  (while our checks ran)
   make power_read THREADS=4 POWER_CORNER=fast_1p32V_m40C              231 s
   make power_read THREADS=4 POWER_GRADE=130 POWER_CORNER=slow_1p08V_125C   267 s
   make handoff THREADS=8                                               62 s
   make views_compare REFERENCE_HANDOFF=<release 1.2's hand-off folder>

``make signoff`` rebuilt the same final DEF (MD5 ``a08e4a50b09e245f856848ef9ba7b6d2``; sign-off's
timing of the routed database 58 s, the ECO round 17 s) and passed both configurations with the record
check comparing every recorded figure:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1758 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS fbist: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  drc          3 of 3 items passed, 1744 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS fbist-130: 30 passed; not applicable: frozen, rebuilt, levels, faults
   ...
   hold_census: PASS 114 hold cells, limit 1000
   clock_skew: PASS
   signoff signoff/fbist.toml signoff/fbist_130.toml: every check passed

Our checks gave the lines of the candidate run above. The power runs gave the candidate's figures
(53.146, 77.176 and 60.069 mW). ``make handoff`` built the folder and passed its reading check:

.. code-block:: text

   liberty_corner_order: PASS func fast 1.396 < typical 2.057 < slow 3.205, shift fast 1.394 < typical 2.054 < slow 3.200, func_130 fast 1.396 < typical 2.057 < slow 3.205
   check_handoff: 24 passed, 0 failed
   handoff: 30 files in build/fbist/handoff

Each timing view is written in a session of its own, one mode and one corner, from constraints without
driving cells. Against release 1.2's folder, ``make views_compare`` (115 MHz and shift views) finds every
arc kept and none gained (1,908 in the functional view, 1,878 in the shift view); the largest moves at the
slow corner are 0.52 ns of clock-to-output at ``s_axi_rdata[29]`` and 0.86 ns of the ``rst_n`` setup
constraint, as on the first candidate. The abstract has release 1.2's size and pins; 55 of its 957 pins
differ in their antenna figures only.

Masks against release 1.2's merged GDS (``make masks`` in the candidate's clone, same final layout):
16 drawn layers differ, NWell, Activ, GatPoly, pSD, Cont, Metal1 to Metal5, Via1 to Via4, TopVia1 and
TopMetal1, with the Metal1 pins and labels, the text layer and the diode recognition layer; the TopMetal1
pins are the same. It is a full-layer revision.

Clock gates and hold margins
----------------------------

On the release layout, in the clone of 9c33219 with sign-off's parasitics, ``make gate_checks`` reads the
same worst ends as on the first candidate: setup at the 166 clock gates' enables +1.087 ns at 130 MHz and
+2.090 ns at 115 MHz (slow corner, ``u_axi.req_addr[15]`` into a ``u_regs`` byte gate), hold +0.271 ns at
the fast corner. ``make hold_gap`` (40 s), fast corner, functional mode, gap in ps (estimate less sign-off,
mean / median / p90 / p99):

.. code-block:: text

   placement          SRAM A_DIN                   416   +36   +28  +110  +203
   placement          flop D, clk to clk          5972   +39   +15  +117  +362
   placement          flop D, input port to clk    534   +81   +80  +122  +148
   placement          scan hop (SCD)              7172    +8    +4   +37  +118
   global route       SRAM A_DIN                   416   +45   +41  +116  +149
   global route       flop D, clk to clk          5972   +11    +7   +83  +175
   global route       flop D, input port to clk    534   +47   +49   +86  +111
   global route       scan hop (SCD)              7172    +2    +3   +25  +111
   own extraction     SRAM A_DIN                   416    -5    -2   +36   +41

The flop classes' medians stay within the 0.02 ns margin. The SRAM inputs' p90 reads +110 to +116 ps
(+96 to +109 ps on the first candidate), above the 0.07 ns that the repairs give them; the ECO round on
sign-off's parasitics repairs what is left (15 hold cells on this layout). The margins are unchanged.
