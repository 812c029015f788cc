Release 1.4: the release run
============================

Release 1.4 is commit 79b4d45 (its code is 617a953's; 79b4d45 adds the trial's first record).
``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran from a clean clone of 79b4d45 with an empty
``build/`` (4,979 s), followed by ``make power_read`` at the slow and fast corners of both grades and
``make handoff``. The final DEF (MD5 ``bc69d597bfcf155b476f33d7d0c4a3d7``) equals the working build's.
Both configurations gave SIGNOFF PASS with 29 checks each, and every check of our own passed.

The first candidate (c4c47f1, final DEF ``4c36e4d4...``, ``runs/21_spare_cells.rst``) passed sign-off at
both grades in a run from a clean clone of 0ba12a8, but our checks failed it twice, neither time for the
spares: the trunk check found a 20.6 um trunk net on Metal1 between two SRAM clock trim buffers, which the
ECO round had routed without the route stage's layer range, and the skew check found ``u_image_hi``
``A_CLK`` 0.289 ns ahead at the fast corner, where the round had taken out one trim buffer of 45 ps and
needed another step. 617a953 gives the round's new trunk nets the layer range and lets it take out a
leaf buffer that drives a store's pins alone (review rows 72 and 73); the pin is now 0.354 ns ahead.

Timing
------

.. list-table::
   :header-rows: 1

   * - figure
     - 115 MHz (``fbist``)
     - 130 MHz (``fbist-130``)
     - release 1.3
   * - setup, func, slow / fast (ns)
     - +1.428 / +4.028
     - +0.425 / +3.025
     - +1.639 / +4.013; +0.636 / +3.010
   * - setup, shift, slow / fast
     - +27.169 / +28.740
     - same
     - +27.172 / +28.748
   * - hold, func, slow / fast
     - +0.0258 / +0.0104
     - same
     - +0.0711 / +0.0106
   * - hold, shift, slow / fast
     - +0.1300 / +0.0104
     - same
     - +0.1885 / +0.0106
   * - TNS
     - 0
     - 0
     - 0

Setup at the slow corner is 0.21 ns below release 1.3's at both grades, with the same tree and placement
up to the spares; we have not traced the paths that lost it. The 115 MHz grade keeps its +1.0 ns goal
with 0.43 ns to spare.

Area, spares and scan
---------------------

Cell area 729,342 um2 by sign-off (goal at most 742,000): spares 10,075 um2 and other cells 719,267 um2
(bound 731,000), by ``make spare_report``, which also passed ties, clocks, chains and reach (worst
275.8 um, ``g_lane[1]``'s ``group_fail_d4[14]`` to ``lane0``). Hold cells 261 (2,818 um2), against 114
in release 1.3, most at the SRAM data inputs (130) and on scan hops (67). The scan flush passed through
all 16 chains, the ``clk`` chains holding 475 or 476 flops with the spares and the ``aclk`` chain 99.
``make spare_mapping`` mapped release 1.1's 49 cells onto 51 spares of ``regs0`` to ``regs2`` within
239.7 um, and the ELEMENTS fix's six onto ``regs0`` within 101.3 um. Nothing is declared to sign-off for
the spares. Its equivalence check listed no unproved point and its RTL check the same 56 syndrome
registers as release 1.3, which rest on random runs; neither names a spare flop.

Clocks
------

Trunk check: 454 ``clk`` and 25 ``aclk`` trunk nets, none narrow and none below Metal3. Insertion:
``aclk`` - ``clk`` +1 ps slow, +19 ps fast. Skew check: ``clk`` to ``clk`` -0 / +5 ps (slow / fast), scan
hops +0 / +0 ps, flash input to ``clk`` +5 / +7 ps against sign-off's reference, SRAM clock pins 0.316 to
0.388 ns ahead of their launchers at the fast corner. The tree has release 1.3's 1,360 buffers.

Supply
------

IR drop (sign-off): 0.41% at 115 MHz (4.93 mV) and 0.46% at 130 MHz; at 1.25 times the 130 MHz workload
0.53% (VDD) and 0.58% (VSS). EM at 1.25 times the 130 MHz workload, worst share of the derated limit,
VDD / VSS:

.. list-table::
   :header-rows: 1

   * - layer
     - typical
     - fast
     - release 1.3, fast
   * - Metal1
     - 55.0 / 48.1%
     - 60.3 / 52.7%
     - 58.7 / 50.7%
   * - Via1 to Via4
     - 18.2 / 17.9%
     - 19.5 / 19.7%
     - 19.4 / 19.8%
   * - Metal5
     - 49.4 / 50.2%
     - 54.4 / 55.3%
     - 54.0 / 55.0%
   * - TopVia1
     - 18.0 / 12.6%
     - 19.9 / 13.9%
     - 19.7 / 13.9%
   * - TopMetal1
     - 9.6 / 9.9%
     - 10.7 / 11.0%
     - 10.6 / 10.9%

The worst Metal1 segment sits at the south 2 tap, beside the lane band, as in release 1.3.

Checks
------

DRC 0 (deck) and LVS clean in both configurations; antennas 0; router markers 0. Bench 12 runs on RTL and
both netlists, coverage 98.7% of lines and 98.3% of branches, mutants 29 of 30 and 19 of 20 (the same
survivors, 22 and 92). Our checks: floorplan, utilization (52.13% at the floorplan, 54.82% final),
trunk width and insertion, scan flush, four-state reset on RTL and netlist, kit-model bench, hold cells,
skew, spare report, spare mapping, EM at both grades and at the fast corner. Masks against release
1.3's GDS (``make masks``): 14 drawn layers differ, NWell, Activ, GatPoly, pSD, Cont, Metal1 to Metal5
and Via1 to Via4, besides pins, labels and the diode marker; TopVia1 and TopMetal1 are unchanged.

Power
-----

``make power_split`` (both grades) repeats sign-off's figures to the last digit at each corner and gives
the spare cells a row of their own, mW:

.. list-table::
   :header-rows: 1

   * - grade, corner
     - total
     - hold cells
     - clock network
     - SRAMs
     - spares
     - rest
   * - 115 MHz slow
     - 53.483
     - 0.082
     - 14.415
     - 1.503
     - 0.208
     - 37.275
   * - 115 MHz typical
     - 63.896
     - 0.102
     - 17.854
     - 1.550
     - 0.258
     - 44.132
   * - 115 MHz fast
     - 77.659
     - 0.127
     - 21.948
     - 2.104
     - 0.314
     - 53.166
   * - 130 MHz slow
     - 60.450
     - 0.093
     - 16.294
     - 1.697
     - 0.235
     - 42.131
   * - 130 MHz typical
     - 72.226
     - 0.116
     - 20.182
     - 1.752
     - 0.292
     - 49.886
   * - 130 MHz fast
     - 87.782
     - 0.143
     - 24.809
     - 2.377
     - 0.355
     - 60.097

The spares draw 0.26 mW at 115 MHz, typical: the internal clock power of the 50 spare flops, with their
leakage 0.1 uW (0.5 uW at the slow corner). The spare flops' clock pins also load their leaf nets, about
50 x 2.94 fF, which the clock network's row counts: about 24 uW at 115 MHz. Against release 1.3 the
workload draws 0.41 mW more at typical (63.896 against 63.491 mW).

Hand-off
--------

``make handoff`` (71 s) passed its 24 reading checks and wrote 30 files. ``make views_compare`` against
release 1.3's hand-off: every arc of every view is kept and none is new; values moved by up to 0.41 ns
(the setup constraint of ``flash0_rdata[125]`` at the slow corner) and up to 0.15 ns of clock-to-output.
The abstract has release 1.3's size and 957 pins; it differs in 216 lines of pin antenna figures and in
the cut-outs of the routing obstruction along the edges.
