Release 1.10
------------

Release 1.10 is a new full-layer revision of both layouts with one repair of the reset synchronizer.
The ports, the register map, the outlines, the pins and the tap places are release 1.9's. For the chip:

- Function: the AXI slave's notice of a core reset is sampled on the falling edge of ``clk``, so the
  slave closes its readies at least one ``clk`` edge before the core reset takes hold whichever edge the
  synchronizer's first stage and the notice's flop take a close fall of ``rst_n`` on; in release 1.9 a
  transfer offered as ``rst_n`` fell could be taken at the edge at which the reset took hold and answered
  SLVERR. Drivers need no change.
- Clocks: one register on the falling edge of ``clk``, behind an inverter of the clock tree; it has
  only internal paths.
- Masks: every mask changes in both layouts.
- Timing views: each gains the falling-edge register's two clock-tree arcs on ``clk``, and the functional
  views a ``setup_falling`` check of ``rst_n``. No arc is lost.
- Main layout: insertion delay 2.281 / 1.446 / 0.984 ns on ``clk`` (slow, typical, fast), 0.28 ns less
  than release 1.9's at slow; workload power 58.54 mW at 115 MHz and 66.17 mW at 130 MHz (typical). The
  integration notes' tap table is release 1.10's, with the MBIST march now at 1.25 times its own power,
  so north 3 needs five TopVia2 cuts and north 2 a 1.75 um TopMetal2 strap.
- Square layout: insertion delay 2.629 / 1.662 / 1.128 ns on ``clk`` (slow, typical, fast), 0.15 ns
  less than release 1.8's at slow and 0.35 ns more than the main layout's; workload power 58.16 mW at
  115 MHz and 65.74 mW at 130 MHz (typical). Its tap table in the integration notes is release 1.10's,
  with the MBIST march at 1.25 times its own power, so north 3 now needs five TopVia2 cuts, as north 1
  and south 1 do.

Release 1.9
-----------

Release 1.9 is a new full-layer revision of both layouts, with the RTL, constraints, ports, register map,
outlines, pins and tap places of release 1.8. For the chip:

- Function: release 1.8's; the netlist is synthesized from the same RTL.
- Spare cells: the same 23 clusters of release 1.4's mix, at new places in both outlines, so that every
  control register again lies within 300 um of a complete cluster (release 1.8 left logger 3 and the fuse
  port up to 394.8 um away). An ECO prepared against release 1.8's spare list must be mapped again.
- Clocks: the clock gates that feed three or more leaves drive them through a buffer of their own, and
  the insertion delays change (figures in the integration notes and the hand-off's ``insertion.txt``).
- Masks: every mask changes in both layouts.
- Timing views, power and insertion delays: written again.

Release 1.8
-----------

Release 1.8 is a new full-layer revision of both layouts, the main one and the square derivative, with
three repairs of the RTL and an abstract that leaves the fuse keep-out to the chip. The ports, the
register map, the outlines, the pins and the tap places are release 1.7's. For the chip:

- Function: ``STATUS.done`` (and ``STATUS.mbist_done``) is set in the cycle in which ``STATUS.busy``
  (``STATUS.mbist_busy``) falls, so a poll that waits for busy to fall and then tests done in the same word
  is correct; in release 1.7 one cycle read neither. An abort during the 256-cycle counter clear now ends
  the test only once the clear is complete, so a column count written after the end is kept. The AXI
  slave no longer takes a transfer at the ``clk`` edge at which a core reset takes hold: such a transfer
  now waits and is answered OKAY after the reset. Drivers written to the interface document need no
  change.
- Abstract: the keep-out is free on every layer, and the LEF gives the block's outline, the rectangle less
  the keep-out, on the OVERLAP layer. The GDS draws nothing in the keep-out, its die boundary included.
  ``SIZE``, the pins and the taps are release 1.7's.
- Masks: every mask changes in both layouts.
- Timing views, power and insertion delays: written again (figures in the integration notes and the
  hand-off's ``insertion.txt``).

Release 1.7
-----------

Release 1.7 adds a derivative of the block for a chip that gives it a square slot beside its flash
array: the same function, RTL, netlist, constraints, grades and scan in a 1908.00 x 1908.90 um outline,
built with ``OUTLINE=square``. The main layout is release 1.6's, unchanged (final DEF MD5
``26704b9eb1901978630fdac76616c6c4``). For a chip that takes the derivative:

- Outline and keep-out: 1908.00 x 1908.90 um, with the fuse bank's 482.88 x 378.00 um keep-out at the
  south-east corner free on every layer, as in the main layout.
- Pins: the main layout's names, layers, directions, edges and orders, at new places; the south pins
  fill the edge west of the keep-out on the Metal2 tracks (``doc/integration.rst``, Square derivative).
- Supply: ten TopMetal1 taps at the main layout's fractions of the width, with their own currents and
  TopVia2 and TopMetal2 needs (same section). The block's own drop is 0.45% at 1.25 times the 130 MHz
  workload, within the 0.6% that the chip's 1.4% leaves it.
- Clocks: ``clk`` and ``aclk`` insertion delays are 2.805 and 2.748 ns at slow, 0.38 and 0.32 ns longer
  than the main layout's; both layouts' delays at every corner are in the hand-off (``insertion.txt``)
  and the integration notes (section Clocks).
- Timing views: the derivative's own, with every arc of the main layout's and none more; values differ
  by up to 1.45 ns at slow.
- Power: the main layout's within 0.2% at the workload (58.05 mW at 115 MHz, typical); MBIST, program and
  scan shift up to 0.66 mW more.
- Scan: 16 chains as in the main layout (476 or 477 flops on each ``clk`` chain, 99 on ``aclk``), stitched
  by the derivative's placement; patterns are the derivative's own.

Release 1.6
-----------

Release 1.6 is a new full-layer revision with release 1.5's function, floorplan, outline, pins, pin
order, power grid and both speed grades. It recovers clock power: the lowest levels of the clock tree are
planned from the placement, and the read word of every SRAM port sits behind a clock gate. For the chip:

- Function: ``ELEMENTS`` counts as in release 1.5, now in the RTL. The register map and the ports are
  unchanged. The AXI transfer timing that the interface now states was already the block's
  (``doc/interface.rst``, Register map).
- Masks: every mask changes.
- Power: 58.07 mW at the peak workload (115 MHz, typical) against 63.90 mW, and 65.64 mW at 130 MHz
  against 72.23 mW. MBIST, program and scan shift draw less than in release 1.5.
- Timing views: written again; every arc of release 1.5's views is kept at both grades and every corner and none is new, with values moved by up to 1.70 ns at slow (``scan_out`` clock-to-output, from a larger ``clk`` insertion delay) and the ``aclk`` minimum period of the views at 5.15 ns against 3.55 ns (``runs/28_release_1_6.rst``).
- Scan: 16 chains as before, with a spare cluster more (23), so each ``clk`` chain holds one or two flops
  more. Scan patterns must be generated again.

Release 1.5
-----------

Release 1.5 is release 1.4's layout with one fix made in its spare cells, in the metal and via layers
alone: ``ELEMENTS`` counts only the elements of a test whose first command reached the flash ports. Its
floorplan, pins, grid, clocks, constraints and both speed grades are release 1.4's. For the chip:

- Software: after an abort or a stop on first fail, ``ELEMENTS`` no longer counts an element that the
  scheduler had taken but that put no command on the ports, so it can read one less than release 1.4
  did; with ``BANK_ENABLE`` at 0 it reads 0. A test that runs to its END with a bank enabled reads the
  same in both releases (``doc/interface.rst``, Test start and end).
- Masks: five new masks, Metal1, Via1, Metal2, Via2 and Metal3. Every base layer of release 1.4 and its
  Via3, Metal4, Via4, Metal5, TopVia1 and TopMetal1 masks are reused unchanged (``make eco_masks``).
- Timing views: written again from the ECO layout. Every arc of release 1.4's views is kept and none is
  new; values moved by at most 2.7 ps (``make views_compare``). The abstract (LEF) is release 1.4's byte
  for byte.
- Scan: release 1.4's chains; the used spares are gates only, so the patterns need no change for them.
- Power: 63.90 mW (typical) at 115 MHz and 72.23 mW at 130 MHz for the workload, as release 1.4; the
  tap feeds of release 1.3 stand.

Release 1.4
-----------

Release 1.4 has release 1.3's function, register map, ports, floorplan, outline, grid and both speed
grades, in a new layout that carries 22 clusters of spare cells (765 cells, 10,075 um2), so that a later
fix can be made in the metal and via layers alone. For the chip:

- Function and registers: unchanged. The spare flops sit in the scan chains: each ``clk`` chain holds 475
  or 476 flops (472 or 473 in release 1.3) and the ``aclk`` chain 99 (97). Scan patterns must be generated
  again.
- Masks: a full-layer revision of release 1.3. 14 drawn layers change, from NWell to Metal5 and Via4;
  TopVia1 and TopMetal1, the grid's, are unchanged (``make masks``).
- Timing views: written again from the new layout for both grades. Every arc of release 1.3's views is
  kept and none is new; values moved by up to 0.41 ns (the setup constraint of ``flash0_rdata[125]`` at
  the slow corner), so the chip must time its paths to and from the block again (``make views_compare``).
- Pins and abstract: the ports, pin shapes, outline, keep-out and taps are release 1.3's. The LEF
  abstract differs in the pins' antenna figures and in the cut-outs of its routing obstruction.
- Power: 63.90 mW (typical) at 115 MHz and 72.23 mW at 130 MHz for the workload, 0.4 mW more than
  release 1.3; the spare cells draw 0.26 and 0.29 mW of it. The tap feeds of release 1.3 stand.
- A later metal-only fix keeps every base layer of release 1.4. The trial of such a fix changed Metal1 to
  Metal5 and Via1 to Via4 alone.

Release 1.3
-----------

Release 1.3 has release 1.2's function, register map and ports in a new layout of the same floorplan and
outline, built at 130 MHz and signed off at two speed grades: 115 MHz (``signoff/fbist.toml``) and 130 MHz
(``signoff/fbist_130.toml``). The register file's read is written as an AND-OR of its selects; it gives
the same word in every cycle, and the netlist is proved equal to release 1.2's RTL. For the chip:

- Speed grades: the 115 MHz views (``fbist_func_*.lib``, ``fbist_func.sdc``) and the 130 MHz views
  (``fbist_func_130_*.lib``, ``fbist_func_130.sdc``) come from the same layout; scan shift
  (``fbist_shift*``) is the same at both. At 130 MHz the flash read data is due 15.38 ns after the address,
  ``PULSE`` counts give pulses 115/130 as long (at most 504 us), and AXI runs at 65 MHz.
- Supply feeds: every tap needs more at 130 MHz (the south taps 5 TopVia2 cuts and 2.81 um of TopMetal2,
  north 3 5 cuts and 2.60 um under MBIST); the integration notes give each tap's currents at both grades.
- Power: 63.49 mW (typical) at 115 MHz and 71.77 mW at 130 MHz for the workload; 53.15 / 77.18 mW and
  60.07 / 87.24 mW at the slow and fast corners.
- Pins and abstract: the ports, pin shapes, outline, keep-out and taps are release 1.2's. The power grid's
  TopMetal1 straps are now 8 um wide, with 3 um pairs along the south edge, all inside the block's
  TopMetal1 obstruction.
- Timing views: written again from the new layout. At 115 MHz every arc of release 1.2's views is kept and
  none is new; values moved by up to 0.52 ns of clock-to-output (``s_axi_rdata`` at the slow corner) and
  0.86 ns on the ``rst_n`` constraint, so the chip must time its paths to and from the block again with
  the views of its grade. ``make views_compare`` lists the changes.
- Masks: a full-layer revision; 16 drawn layers change, from NWell to TopMetal1 (``make masks``).

Release 1.2
-----------

Release 1.2 has release 1.1's function, register map and ports in a new layout of the same floorplan:
placement, clock tree and hold repair were built again, and the hold cells fell from 2,358 to 102. For the
chip:

- Pins and abstract: the ports, their pin shapes, the outline, the keep-out and the supply taps are
  release 1.1's. The LEF abstract differs in the pins' antenna figures, which follow the new wiring at each
  pin, and in the cut-outs of the routing obstruction along the edges. The block places and connects as
  before, but the chip's antenna check must read the new abstract.
- Timing views: written again from the new layout. Every arc of release 1.1's views is still there and none
  is new, but most values moved, and 650 to 734 tables per view changed their index ranges. Apart from the
  scan ports, the largest changes at the slow corner are 0.53 ns of clock-to-output at ``s_axi_rdata`` and
  0.69 ns of setup at ``s_axi_wdata``, both smaller than before: release 1.1 padded many port paths with
  hold cells, and release 1.2 does not. The chip's own hold at the block's outputs must therefore be timed
  again with the new views. ``make views_compare`` lists the changes.
- Clock arrival: ``clk`` and ``aclk`` reach their registers with 46 ps (slow) and 35 ps (fast) between
  them, and the SRAMs are clocked early on purpose. Nothing changes at the clock ports.
- Power: the workload draws 53.87 mW (slow), 64.38 mW (typical) and 78.24 mW (fast), 2.1 to 3.3 mW more
  than release 1.1, almost all of it in the balanced clock tree. The tap currents rise with it (at most
  16.41 mA a tap at 1.25 times), and IR drop (0.58% at 1.25 times) and EM (57.9% of the derated limit on
  Metal1) stay within their targets.
- Masks: every drawn layer from NWell, Activ, GatPoly, pSD and Cont up to Metal5 and Via4 changes (14
  layers, with the Metal1 pins and labels), since placement and routing are new. TopVia1 and TopMetal1, the
  power grid's top layers, do not. ``make masks`` against release 1.1's merged GDS lists them.
