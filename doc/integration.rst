Integration notes
=================

fbist is delivered as a hard block: GDS, a LEF abstract, Liberty views of both modes at the slow, typical
and fast corners, the routed netlist, SPEF at each RC corner, the constraints of both modes, the peak
workload's activity, and the IR and EM results. ``make handoff`` gathers them in one folder
(``doc/handoff.rst``). This page lists what the chip must provide and what it may rely on, for release 1.2
unless a section says otherwise; the sections at the end say what changed in each release.

Clocks
------

``clk`` runs at 115 MHz and ``aclk`` at half that, divided from ``clk`` in the chip's clock unit so that
every ``aclk`` rising edge falls on a ``clk`` rising edge. The block times the two together. The chip must
keep the skew between the ``clk`` and ``aclk`` ports within 100 ps in either direction, at every corner,
because paths between the two domains inside the block rely on it. The block's constraints add these
100 ps to the setup and hold uncertainty between the clocks. In scan shift both ports run at 25 MHz.

The port budgets count from the mean clock arrival at the block's registers, so the chip needs each
clock's insertion delay to balance its own tree against the block. The table gives it from the port, at
time 0, to the flop clock pins (7,145 on ``clk`` and 103 on ``aclk``): the mean, and the earliest and
latest flop. The reset notice's flop, the one ``clk`` flop clocked on the falling edge, has no rising-edge
arrival and is left out. Each corner was timed in a session of its own with the functional constraints,
their driving cell at the port, and sign-off's extracted parasitics of that corner, midway between the
early and late arrival. The main layout's figures come from ``make insertion`` on release 1.10's layout
(final DEF MD5 ``63721462e45610da5a83f3bde02f4992``) with the parasitics of its release sign-off run, and
its hand-off carries the same report as ``insertion.txt``. The 42 SRAM clock pins are all on ``clk`` and
run ahead of the flops, at 1.39 ns (slow), 0.908 ns (typical) and 0.64 ns (fast) on average in the main
layout.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - main layout, mean
     - main layout, earliest to latest flop
     - square derivative, mean
   * - ``clk``
     - slow, 1.08 V, 125 C
     - 2.281 ns
     - 2.029 to 2.475 ns
     - 2.629 ns
   * - ``clk``
     - typical, 1.20 V, 25 C
     - 1.446 ns
     - 1.263 to 1.570 ns
     - 1.662 ns
   * - ``clk``
     - fast, 1.32 V, -40 C
     - 0.984 ns
     - 0.829 to 1.067 ns
     - 1.128 ns
   * - ``aclk``
     - slow, 1.08 V, 125 C
     - 2.230 ns
     - 2.161 to 2.291 ns
     - 2.593 ns
   * - ``aclk``
     - typical, 1.20 V, 25 C
     - 1.427 ns
     - 1.384 to 1.464 ns
     - 1.660 ns
   * - ``aclk``
     - fast, 1.32 V, -40 C
     - 0.996 ns
     - 0.966 to 1.019 ns
     - 1.160 ns

The last column is the square derivative's release 1.10 layout, from ``make insertion OUTLINE=square``
(final DEF MD5 ``dedb14a30b8e9ac7efad7613fe75deb5``) with the parasitics of its release sign-off run,
and its hand-off carries the same report. Its earliest to latest flop spread is 2.507 to 2.811 ns at
slow, 1.561 to 1.813 ns at typical and 1.008 to 1.249 ns at fast, and its SRAM clock pins run at 1.703,
1.100 and 0.771 ns on average.

Resets
------

``rst_n`` and ``axi_rst_n`` may be asserted and released at any time. Each is synchronized inside the
block on both edges. The minimum pulse is 8 ``clk`` cycles for ``rst_n`` and 4 ``aclk`` cycles for
``axi_rst_n``, and both clocks must run during the pulse. A reset of the AXI side alone does not disturb a
running test.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - input delay
     - output delay
   * - flash read data
     - clk
     - 3.5 ns
     - 
   * - flash address, command, margin, program data
     - clk
     - 
     - 3.9 ns
   * - fuse port
     - clk
     - 3.1 ns
     - 3.1 ns
   * - AXI
     - aclk
     - 8.7 ns
     - 8.7 ns

Delays count from the mean clock arrival at the block's port registers. The minimum delays are 0. Every
flash and fuse output is driven straight from a register (through one gate that forces it inactive in
scan test), and every flash and fuse input goes straight into a register.

Fuse controller
---------------

Each bank queues up to 16 repair records. While four or more records of an enabled bank wait, the
scheduler holds at the next address of every element, PROGRAM and ERASE included, so the fuse controller
must take records while a test runs. A controller that takes them only after a test has ended keeps any
test that queues more than three records in one bank from ending.

Power
-----

The block's supply pins are TopMetal1 taps, five per rail: at 1/6, 1/2 and 5/6 of the width on the north
edge and at 0.2 and 0.6 of the width on the south edge, each VDD tap 40 um west of its VSS tap. Each tap
pin is 20 x 20 um. The chip's TopMetal2 straps must land on these taps through TopVia2. The block draws
nothing on TopMetal2, and keeps the south-east keep-out free on every layer for the flash redundancy fuse
bank. ``doc/power.rst`` gives the block's own IR and EM results in full.

The block has two speed grades on one layout (release 1.3): 115 MHz and 130 MHz. The table gives, for
each tap, the larger rail's current at 1.25 times the workload's power (the current that the
specification's targets apply to), from our EM check of the release layout: at 115 MHz at the typical
corner, and at 130 MHz at the typical and fast corners and under the MBIST march (at its own power,
times 1.25). The last columns give the least TopVia2 cuts and TopMetal2 width that carry the largest of
the 130 MHz figures under the same derating as the block's grid (60% of the LEF's DC limit, then 70% of
that: 4.2 mA a cut and 6.72 mA/um); a chip that runs the block at 115 MHz only may size from the first
column the same way. A strap that feeds several taps must carry their sum. The fast corner sets the
figure of north 1 and the two south taps in the main layout, and the MBIST march sets north 2 and north 3.

.. list-table::
   :header-rows: 1

   * - tap
     - VDD centre (um)
     - VSS centre (um)
     - 115 MHz typical (mA)
     - 130 MHz typical
     - 130 MHz fast
     - 130 MHz MBIST
     - TopVia2 cuts
     - TopMetal2 width (um)
   * - north 1
     - 382.24, 1498.22
     - 422.24, 1498.22
     - 14.38
     - 16.25
     - 17.94
     - 17.13
     - 5
     - 2.67
   * - north 2
     - 1186.72, 1498.22
     - 1226.72, 1498.22
     - 8.91
     - 10.07
     - 11.09
     - 11.75
     - 3
     - 1.75
   * - north 3
     - 1990.72, 1498.22
     - 2030.72, 1498.22
     - 11.13
     - 12.57
     - 13.94
     - 17.58
     - 5
     - 2.62
   * - south 1
     - 462.40, 10.00
     - 502.40, 10.00
     - 14.04
     - 15.87
     - 17.47
     - 12.59
     - 5
     - 2.60
   * - south 2
     - 1427.68, 10.00
     - 1467.68, 10.00
     - 13.78
     - 15.57
     - 17.14
     - 14.58
     - 5
     - 2.55

The five taps of a rail together carry 61.0 mA at 115 MHz and 68.9 mA at 130 MHz at typical, and
76.0 mA at 130 MHz at the fast corner, at 1.25 times the workload (``doc/power.rst``). The table is release
1.10's main layout's (final DEF MD5 ``63721462e45610da5a83f3bde02f4992``). Its MBIST column is the march's
own power times 1.25, as for the other columns. Release 1.9's table gave the march at its own power,
which put north 3 at four cuts.

Straps over a VDD and VSS pair run side by side. The kit's recommended rule TM2.bR asks for 5 um between
TopMetal2 lines where one of them is wider than 5 um and they run side by side for more than 50 um (2 um
otherwise, TM2.b). With the taps of a pair 40 um apart, two equal straps over them can each be up to
35 um wide.

The block's own static drop, with its taps held at the supply, is at most 0.36% of the supply at the
workload at 115 MHz (4.28 mV) and 0.45% at 1.25 times, and 0.40% (4.83 mV) and 0.50% at 130 MHz; at
the fast corner at 130 MHz 0.40% and 0.50% of 1.32 V (release 1.10's main layout). The chip's own drop from its supply to the taps
adds to these figures. If the chip holds the block's cells to the specification's 2% from its own supply,
its grid up to the taps may take about 1.4% of the supply at 1.25 times the 130 MHz workload (1.5% at
115 MHz).

The main layout's power during the peak workload, from the sign-off command's power analysis of the routed
netlist with extracted parasitics (``make power_read`` with ``POWER_CORNER``, and ``POWER_GRADE=130``
for the 130 MHz rows, whose workload runs at 7.692 ns):

.. list-table::
   :header-rows: 1

   * - grade
     - corner
     - supply
     - power
     - of which clock network
     - of which SRAMs
   * - 115 MHz
     - slow, 125 C
     - 1.08 V
     - 49.18 mW
     - 11.69 mW
     - 1.50 mW
   * - 115 MHz
     - typical, 25 C
     - 1.20 V
     - 58.54 mW
     - 14.40 mW
     - 1.55 mW
   * - 115 MHz
     - fast, -40 C
     - 1.32 V
     - 71.02 mW
     - 17.54 mW
     - 2.10 mW
   * - 130 MHz
     - slow, 125 C
     - 1.08 V
     - 55.58 mW
     - 13.21 mW
     - 1.70 mW
   * - 130 MHz
     - typical, 25 C
     - 1.20 V
     - 66.17 mW
     - 16.28 mW
     - 1.75 mW
   * - 130 MHz
     - fast, -40 C
     - 1.32 V
     - 80.28 mW
     - 19.83 mW
     - 2.38 mW

At the typical corner MBIST over all 13 SRAMs draws 60.74 mW at 115 MHz and 68.66 mW at 130 MHz, the
program element 27.54 mW and 31.13 mW, and scan shift at 25 MHz 24.93 mW at both grades. The figures are release 1.10's
main layout's; the square's are in ``doc/power.rst``.

130 MHz grade
-------------

A chip that runs the block at 130 MHz (``clk`` 7.692 ns, ``aclk`` 15.384 ns, still ``clk`` divided by
two) uses the 130 MHz constraints and timing views of the hand-off (``fbist_func_130.sdc`` and
``fbist_func_130_*.lib``; scan shift is the same at both grades). What changes for the chip:

- Flash read data must be valid two ``clk`` cycles after the address, 15.38 ns (17.39 ns at 115 MHz),
  with the same 3.5 ns input budget and 3.9 ns output budget of the ports.
- ``PULSE`` counts cycles, so the same counts give pulses 115/130 as long; the longest 16-bit pulse is
  504 us (570 us at 115 MHz). Software that programs pulse lengths in time must scale its counts.
- AXI runs at 65 MHz with the same 8.7 ns port budgets; every answer still comes within the same number
  of ``aclk`` cycles.
- Supply feeds: the tap table above, and the drop share above.
- Throughput: 512 compared bits a cycle are 66.56 Gb/s.

Abstract
--------

The LEF abstract closes Metal1 to TopMetal1 over the block, with the drawn shapes kept within 5 um of
the edges so that the signal pins can be reached. The fuse keep-out is free on every layer, and an
obstruction on the OVERLAP layer gives the block's outline as the rectangle less the keep-out, so the
fuse bank and its wires can be placed in the corner. TopMetal2 and TopVia2 are open everywhere. The ten taps are the VDD and VSS pins on TopMetal1, and they lie under the TopMetal1
obstruction, as the block's straps run into them. ``doc/handoff.rst`` lists the hand-off views and how
they were read.

Test
----

Sixteen scan chains run from ``scan_in[i]`` to ``scan_out[i]``, fifteen on ``clk`` and one on ``aclk``.
``test_mode`` must be 1 during scan: it bypasses the reset synchronizers, keeps every SRAM disabled and
holds the flash commands idle and ``fuse_valid`` low. ``scan_en`` opens every clock gate. MBIST is started and read over AXI.

Square derivative
-----------------

The square derivative (release 1.7, laid out again in releases 1.8 and 1.10) is the same block, netlist and function in a square outline of 1908.00 x
1908.90 um for a chip that gives the block a square slot beside its flash array. Everything above holds
for it but what this section names. Its hand-off is built by ``make handoff OUTLINE=square`` from its own
layout and sign-off (``build/fbist-square/handoff``), with the same file names as the main layout's.

- Outline: 1908.00 x 1908.90 um. The keep-out for the fuse bank is the main layout's footprint, 482.88 x
  378.00 um at the south-east corner (x >= 1425.12 um, y <= 378.00 um), free on every layer.
- Pins: the same edges and orders. The 769 flash and program data pins fill the south edge west of the
  keep-out from 25.44 to 1409.76 um on the Metal2 tracks, 1.44 or 1.92 um apart (1.80 um on average). The
  fuse port stands on the east edge above the keep-out, the AXI pins on the west edge, and ``clk`` and
  ``rst_n`` at the middle of the north edge (953.76 um) with ``aclk``, ``axi_rst_n`` and the test pins west
  of them. Every port has the names, layers and directions of the main layout's abstract (``make
  views_compare OUTLINE=square``).
- Clocks: the insertion delays are in the table of section Clocks. They are 0.14 to 0.36 ns longer than the main layout's, since the clock pins at the middle of the north edge lie 1,800 um from the lane band against 1,400 um, so a chip that takes both layouts balances its tree to each. ``aclk`` stays within 100 ps of ``clk`` in our clock check (-52 ps slow, +7 ps fast); the means in the table differ by 36 ps at slow and 32 ps at fast.
- Timing views: the nine views (``func``, ``shift`` and ``func_130`` at three corners) have every arc of the main layout's views of release 1.10 and no other, with values up to 0.98 ns apart at slow for a port (``fuse_data[10]``'s clock-to-output) and an ``aclk`` minimum period of 3.39 ns against 5.28 ns; the abstract's 957 pins keep the main layout's names, directions, uses and layers (``make views_compare OUTLINE=square``, ``runs/32_release_1_10.rst``).

The taps stand at the same fractions of the width as in the main layout, VDD 40 um west of VSS, 20 x 20 um
on TopMetal1. The table gives each tap's larger rail's current at 1.25 times the power, as for the main
layout: the workload from our EM check of the release sign-off's folders at both grades and of the read
element's power run at the fast corner, and the MBIST march at 1.25 times its own power from its power
run, on release 1.10's layout (final DEF MD5 ``dedb14a30b8e9ac7efad7613fe75deb5``, ``make tap_table
OUTLINE=square``). The last two columns give the least TopVia2 cuts and TopMetal2 width that carry the
largest 130 MHz figure under the same derating (4.2 mA a cut, 6.72 mA/um).

.. list-table::
   :header-rows: 1

   * - tap
     - VDD centre (um)
     - VSS centre (um)
     - 115 MHz typical (mA)
     - 130 MHz typical
     - 130 MHz fast
     - 130 MHz MBIST
     - TopVia2 cuts
     - TopMetal2 width (um)
   * - north 1
     - 298.00, 1898.90
     - 338.00, 1898.90
     - 14.39
     - 16.26
     - 17.99
     - 18.50
     - 5
     - 2.75
   * - north 2
     - 934.00, 1898.90
     - 974.00, 1898.90
     - 10.82
     - 12.23
     - 13.52
     - 13.21
     - 4
     - 2.01
   * - north 3
     - 1570.00, 1898.90
     - 1610.00, 1898.90
     - 10.88
     - 12.30
     - 13.64
     - 17.94
     - 5
     - 2.67
   * - south 1
     - 361.60, 10.00
     - 401.60, 10.00
     - 14.58
     - 16.48
     - 18.16
     - 12.70
     - 5
     - 2.70
   * - south 2
     - 1124.80, 10.00
     - 1164.80, 10.00
     - 11.77
     - 13.31
     - 14.67
     - 12.13
     - 4
     - 2.18

The five taps of a rail together carry 60.6 mA at 115 MHz and 68.5 mA at 130 MHz at typical, and
75.6 mA at 130 MHz at the fast corner, at 1.25 times the workload. At 1.25 times the 130 MHz workload
the block's own static drop is 0.46% (0.37% at the workload's own 65.74 mW) at the typical corner,
within the 0.6% that the chip's 1.4% up to the taps leaves it (``make check_ir_share``).

Release 1.6
-----------

Release 1.6 is a new full-layer revision with release 1.5's function and the same abstract: outline,
keep-out, pins, pin order, taps and grid are release 1.5's (``runs/28_release_1_6.rst``). Every mask
changes. The block draws less at the workload (58.07 against 63.90 mW at 115 MHz, typical), so the tap
feeds of release 1.3 stand with margin. The timing views are written again from the new layout;
every arc of release 1.5's views is kept at both grades and every corner and none is new, with values moved by up to 1.70 ns at slow (``scan_out`` clock-to-output, from a larger ``clk`` insertion delay) and the ``aclk`` minimum period of the views at 5.15 ns against 3.55 ns (``runs/28_release_1_6.rst``).

Release 1.5
-----------

Release 1.5 is release 1.4's layout with the ELEMENTS fix made in six of its spare gates, in the metal
and via layers alone (``runs/24_release_1_5.rst``). ``make eco_handoff`` at 063f156 gathered its views of both
grades, as ``make handoff`` does for a full layout. For the chip:

- New masks: Metal1, Via1, Metal2, Via2 and Metal3. Every base-layer mask of release 1.4 and its Via3,
  Metal4, Via4, Metal5, TopVia1 and TopMetal1 masks are reused; release 1.5's base check held the rebuilt
  base to release 1.4's GDS layer by layer, and ``make eco_masks`` listed the layers that differ.
- Software: ``ELEMENTS`` counts only the elements whose first command reached the flash ports. After an
  abort or a stop on first fail it can read one less than release 1.4, and 0 with ``BANK_ENABLE`` at 0;
  a test that runs to its END with a bank enabled reads the same. Nothing else changes at the ports or
  in the register map.
- Timing views: every arc of release 1.4's kept, values within 2.7 ps; paths to and from the block need
  no new budget. Pins, outline, keep-out, taps and the abstract are release 1.4's.
- Scan: release 1.4's chains and flops; no spare flop is used.
- Supply: the workload's power and the tap table of release 1.4 stand.

Release 1.4
-----------

Release 1.4 is release 1.3's function, floorplan, outline, pins, grid and grades, in a new layout that
carries 22 clusters of spare cells (``doc/floorplan.rst``, section Spare cells), so that a later fix can be
made in the metal and via layers alone (``runs/21_spare_cells.rst``, ``runs/22_metal_eco_trial.rst``,
``runs/23_release_1_4.rst``). ``make handoff`` gathers the views of both grades as before. For the chip:

- Function, registers and ports: unchanged. The spare flops sit in the scan chains, so each ``clk`` chain
  holds 475 or 476 flops and the ``aclk`` chain 99, and scan patterns must be generated again.
- Masks: every mask from NWell to Metal5 and Via4 changes (14 drawn layers); TopVia1 and TopMetal1 do not.
- Timing views: written again for both grades, every arc kept, values moved by up to 0.41 ns; the chip
  must time its paths to and from the block again.
- Pins and abstract: release 1.3's ports, pin shapes, outline, keep-out and taps; new antenna figures.
- Supply: the workload draws 0.4 mW more than release 1.3's (72.23 mW at 130 MHz, typical), so the tap
  table above stands.
- A later metal-only fix keeps every base layer of release 1.4; the trial of such a fix changed Metal1 to
  Metal5 and Via1 to Via4 alone.

Release 1.3
-----------

Release 1.3 is a new layout of release 1.2's function on the same floorplan and outline, built at 130 MHz
and signed off at 115 and 130 MHz (``runs/17_release_1_3_timing.rst``, ``runs/19_release_1_3_skew.rst``,
``runs/20_release_1_3.rst``).
``make handoff`` gathers the views of both grades in ``build/fbist/handoff``, with the release notes at the
end of its README. For the chip:

- Two grades: the section 130 MHz grade above says what the chip must provide at 130 MHz; at 115 MHz
  nothing changes in the ports' timing.
- Supply: the tap table above gives the feeds of both grades; at 130 MHz they need more TopVia2 cuts and
  TopMetal2 width than release 1.2's notes gave (at the south taps 5 cuts and 2.81 um against 4 and 2.44).
- Pins and abstract: the ports, pin shapes, outline, keep-out and taps are release 1.2's; the grid's wider
  TopMetal1 straps lie inside the abstract's TopMetal1 obstruction.
- Timing views: written again for both grades; the chip must time its paths to and from the block again.
- Masks: every drawn layer changes, TopVia1 and TopMetal1 included, since the grid is new.
- Function and registers: unchanged; the register read is a new structure with the same cycles.

Release 1.2
-----------

Release 1.2 is a new layout of release 1.1's function on the same floorplan (``runs/15_hold_recovery.rst``).
``make handoff`` gathers its views in ``build/fbist/handoff``, and the README there ends with the release
notes (``doc/release_notes.rst``). For the chip:

- Pins and abstract: the ports, pin shapes, outline, keep-out and taps are release 1.1's. The LEF abstract
  differs only in the pins' antenna figures and in the cut-outs of the routing obstruction along the
  edges, so the chip's antenna check must read the new file.
- Timing views: every arc is kept and none is added, but values moved by up to 0.69 ns at the slow corner
  on the AXI ports and more on the scan ports. Release 1.1 had padded port paths with hold cells, so the
  block's clock-to-output is now shorter, and the chip must time hold into its own registers at the
  block's outputs again with the new views.
- Power, IR and EM: 53.87 mW slow, 64.38 mW typical and 78.24 mW fast for the workload, 2.1 to 3.3 mW more
  than release 1.1, most of it in the clock tree. The tap currents in the table above rise to at most
  16.41 mA a tap at 1.25 times (``doc/power.rst``).
- Masks: 14 drawn layers change, from NWell, Activ, GatPoly, pSD and Cont up to Metal5 and Via4, as in
  release 1.1, but over the whole block. TopVia1 and TopMetal1 do not change. The GDS must be taken whole.
- Function and registers: unchanged from release 1.1.

Release 1.1
-----------

The files and make targets named in this section are those of commit c1ce3d9. They left the main line
when the change was carried into ``rtl/`` and ``tb/``, and the section stays as the record of that
release.

Release 1.1 is release 1.0's layout with the stop-on-fail option added as a functional ECO
(``runs/13_stop_on_fail_eco.rst``). ``make handoff`` gathers its views in
``build/fbist_stop_on_fail/handoff``, and its README lists what changed. For the chip:

- Pins and abstract: the ports, pin shapes, outline, keep-out and taps are release 1.0's, and the LEF
  abstract is the same file byte for byte. The block places and connects as before.
- Timing views: written again from the ECO's layout on its own sign-off parasitics. Every arc of release
  1.0's views is still there, and where the tables have the same shape the values moved by at most
  23 ps (slow), 12 ps (typical) and 7 ps (fast) in the functional views and 28 ps in the shift views. The
  block's constraints are unchanged, but the written SDC names another reference register for the mean
  clock arrival.
- Power, IR and EM: the workload draws 61.73 mW at typical (release 1.0: 61.71 mW), and the tap currents
  above change by 0.02 mA at most.
- Masks: 14 drawn layers change, from NWell, Activ, GatPoly, pSD and Cont up to Metal5 and Via4, because
  the ECO adds 49 cells. TopVia1 and TopMetal1 do not change. The hand-off README and the run record
  give the table.
- Function: ``STOP_ON_FAIL`` at 0028 and ``STATUS`` bit 7 (``doc/interface.rst``). Software that leaves
  the option clear sees release 1.0's block, except that 0028 answers OKAY instead of DECERR.
