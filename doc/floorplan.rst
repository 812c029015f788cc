Floorplan and power grid
========================

fbist is a 1.6:1 rectangle with its long side south. The flash banks sit below it, so their read data
enters on the south edge, where the four compare lanes capture it. The fuse bank of the flash redundancy
takes the south-east corner, and the block keeps that corner empty. The macros follow the data from south
to north: lanes, then the expected-word source, then the image stores, and above them the program
stores and two columns of fail-logger stores. ``flow/floorplan.tcl`` places all of this inside the
frozen outline from the LEF sizes of the macros, and ``flow/pdn.tcl`` builds the grid on it. The
outline's own figures and places stand in ``flow/outline/wide.tcl``. Release 1.7 adds a square
derivative of the same block, which reads ``flow/outline/square.tcl`` instead (section Square
outline). The figures below are those of the netlist of ceadf39.

Outline
-------

The specification asks for 52% starting utilization. We count it as the standard-cell area of the
netlist plus the macro area, over the core less the keep-out. Flops are counted at the area of
sg13g2_sdfrbpq_1, because the scan swap comes after the floorplan. Sign-off's ``utilisation_pct``
divides the same area by the whole core, so it reads about 5% lower (relative), and both figures are
reported.

The core sits 21 sites (10.08 um) inside the die on the east and west and 3 rows (11.34 um) on the north
and south. That margin holds the pin shapes and the first turn of every pin wire, and keeps the die on
the site and row grid. With the die width W = 1.6 H, the usable area is

  (W - 20.16)(H - 22.68) - (W/5 - 10.08)(H/4 - 11.34) = (cells + macros) / 0.52

which is a quadratic in H. Solved for the netlist at RTL freeze and rounded to whole sites (0.48 um) and
rows (3.78 um), it gave the die below. That outline is now frozen: the chip lands its TopMetal2 straps on
the ten taps along the north and south edges, so the die's width and height are fixed figures in
``flow/outline/wide.tcl`` and no longer follow the netlist. The floorplan still prints the utilization
that the netlist gives in this outline. ``scripts/check_utilization.tcl`` fails outside 52% +/- 3
points, and ``scripts/check_floorplan.tcl`` fails outside 51% to 53% and on any other die size.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - standard cells, flops as scan flops
     - 634,744 um2
   * - macros (13)
     - 1,124,282 um2
   * - die
     - 2412.96 x 1508.22 um (1.600:1)
   * - core
     - 2392.80 x 1485.54 um
   * - keep-out
     - x >= 1930.08 um, y <= 378.00 um
   * - utilization at the floorplan
     - 52.02% of the core less the keep-out, 49.49% of the core
   * - utilization after placement
     - 54.27% of the core less the keep-out, 51.63% of the core

The keep-out is one fifth of the die width by one quarter of its height, rounded outwards to the site and
row grid. It holds no rows, a placement blockage covers it, and every routing layer from Metal1 to
TopMetal2 has an obstruction over it, so that neither cells, signal wires nor the grid enter it. A cell's
well and implant reach 0.24 um past its edge, so the rows west of the keep-out stop one site short of it.
The first row above the keep-out is cut over the keep-out's width as well, because that row's Metal1
rail and its cells' diffusion straddle the keep-out's top edge. Nothing of the block is then drawn inside
the keep-out on any layer, and the GDS draws the die boundary without it.

Macros
------

Every macro is at R0 or MX. The IHP SRAMs have all their signal pins on the bottom edge, so R0 faces the
pins south and MX faces them north. Both keep the Metal4 supply pins running north to south, where the
Metal5 straps cross them. A 15 um placement blockage surrounds each macro, and the rows are cut there.

.. list-table::
   :header-rows: 1

   * - region
     - size
     - contents
   * - lane band
     - 200 um above the south edge
     - the four compare lanes in bank order, each behind its bank's pins
   * - source strip
     - 100 um above the lanes
     - background generator, broadcast source, ``flash_wdata`` registers
   * - image row
     - 191.34 um, on top of the source strip
     - ``u_image_lo`` and ``u_image_hi`` at R0, pins facing the source strip, 60 um from the west end of
       the lane span and from the keep-out, with the middle gap (230.72 um) between them
   * - logger columns
     - 703 um wide, 768 um tall, from the north edge
     - banks 0 and 1 on the west edge, banks 3 and 2 on the east edge, each ``u_log`` at R0 over
       ``u_colcnt`` at MX with a 100 um logger channel between them and 20 um between the two banks
   * - program stores
     - 416.64 um wide, 40 um west of the east column
     - ``u_prog_even`` at R0 over ``u_prog_odd`` at MX with the 100 um decoder refill channel between
       them, ``u_code`` at R0 20 um below
   * - centre
     - what is left
     - decoder, scheduler, registers and MBIST, with the north edge west of the program stores for the
       clock, reset and test pins

The outer lanes (0 and 3) get the upper pair of their column and the inner lanes the lower pair. For the
current netlist the macros stand at these lower-left corners (um):

.. list-table::
   :header-rows: 1

   * - instance
     - orientation
     - x
     - y
   * - g_bank[0].u_log.u_macro
     - R0
     - 10.08
     - 1357.02
   * - g_bank[0].u_colcnt.u_macro
     - MX
     - 10.08
     - 1118.88
   * - g_bank[1].u_log.u_macro
     - R0
     - 10.08
     - 960.12
   * - g_bank[1].u_colcnt.u_macro
     - MX
     - 10.08
     - 721.98
   * - g_bank[2].u_log.u_macro
     - R0
     - 1699.68
     - 960.12
   * - g_bank[2].u_colcnt.u_macro
     - MX
     - 1982.88
     - 721.98
   * - g_bank[3].u_log.u_macro
     - R0
     - 1699.68
     - 1357.02
   * - g_bank[3].u_colcnt.u_macro
     - MX
     - 1982.88
     - 1118.88
   * - u_prog_even.u_macro
     - R0
     - 1243.20
     - 1304.10
   * - u_prog_odd.u_macro
     - MX
     - 1243.20
     - 1009.26
   * - u_code.u_macro
     - R0
     - 1243.20
     - 869.40
   * - u_image_lo.u_macro
     - R0
     - 70.08
     - 313.74
   * - u_image_hi.u_macro
     - R0
     - 1085.28
     - 313.74

Most wires between the centre and the source strip and lanes cross the image row in its middle gap. The
congestion report names scheduler, background and image-port nets there, and the trunks of the lane clock
gates pass it too. With three equal gaps of 117 um, global routing found the middle gap at 135% of what detailed
routing can fill, 27 gcell edges short of tracks there, and two clock trunk nets tapered to default width
inside it, while the outer gaps carried little. The side gaps are now two halos and a 30 um channel each,
and the middle gap takes the rest (runs/08_image_channel.rst).

The floorplan stops with an error if the middle image gap is narrower than a side gap, or if the rows
between the image row and the logger columns, the room above the code table or the north pin span come
out too small. Before the outline was frozen we ran it at a die with 10% less area (2290.08 x 1432.62 um),
and everything still fitted.

Pins
----

Signal pins are on Metal2 on the north and south edges and on Metal3 on the east and west edges. Signals
are routed on Metal2 to Metal5 only (``set_routing_layers``), since TopMetal1 carries the grid and
TopMetal2 belongs to the chip.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - placement
   * - ``flash0_*``, ``flash1_*``, ``flash_wdata``, ``flash2_*``, ``flash3_*`` (769 pins)
     - south
     - in that order from west to east, each bus in bit order, evenly over the edge west of the keep-out
       (2.40 um pitch)
   * - ``fuse_valid``, ``fuse_data``, ``fuse_ready``
     - east
     - from 15 um above the keep-out, 4.2 um pitch
   * - ``s_axi_*`` (114 pins)
     - west
     - between the lane band and the west logger column, centred, 4.2 um pitch at most
   * - ``aclk``, ``axi_rst_n``
     - north
     - west end of the span between the west column and the program stores
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - north
     - east of ``aclk``, 4.8 um pitch
   * - ``clk``, ``rst_n``
     - north
     - at the middle of the die, or 20 um inside the span if the middle falls beyond it

Power grid
----------

The grid has three layers. Metal1 rails follow the cell rows (0.44 um, the width of the cells' own
rails). TopMetal1 straps run north to south in VDD and VSS pairs, and a via stack joins every strap to
every rail of its net that it crosses. Metal5 straps run east to west and tie the TopMetal1 straps
together. Over each SRAM a grid of its own carries Metal5 straps across the Metal4 supply pins, with Via4
down to ``VDD!``, ``VDDARRAY!`` and ``VSS!`` and TopVia1 up to the TopMetal1 straps. ``VDD!`` and
``VDDARRAY!`` join VDD, and ``VSS!`` joins VSS. Nothing is drawn on TopMetal2.

The chip feeds each rail through five taps. A tap is a 20 x 20 um TopMetal1 pin at the end of a wide
strap, and the ten taps are the block's only supply pins. At each tap point VDD stands west and VSS east,
one strap width (20 um) apart.

.. list-table::
   :header-rows: 1

   * - layer
     - width
     - pitch
     - notes
   * - Metal1 rails
     - 0.44 um
     - 3.78 um (every row)
     - via stacks to TopMetal1 at every crossing, at most two cuts wide
   * - TopMetal1 straps
     - 8 um (4 um beside a tap strap)
     - W/60 (40.22 um), pairs centred on k W/60, VDD and VSS one width apart
     - run from die edge to die edge; 4 um until release 1.2
   * - TopMetal1 lane band straps
     - 3 um
     - midway between two main pairs, and one pair (VSS west, VDD east) in the 20 um gap of each tap pair
     - from the south edge to 211.34 um, the top of the lane band (release 1.3)
   * - TopMetal1 tap straps
     - 20 um
     - at k = 10, 30, 50 (north taps) and 12, 36 (south taps)
     - W/6, W/2, 5W/6 and W/5, 3W/5 fall on the same pitch
   * - Metal5 straps
     - 2.6 um
     - 37.8 um (10 rows), VDD and VSS 18.9 um apart
     - centred between two rails
   * - Metal5 over SRAMs
     - 5 um
     - 30 um
     - Via4 to the Metal4 supply pins

A Metal5 strap lies between two rails, not over one, because a strap over a rail blocks the via stacks to
that rail along its whole length. At 2.6 um it keeps 0.28 um from the Metal5 pad of the neighbouring stacks
(the rule asks 0.24 um). The SRAM supply pins come in two bands on Metal4, the periphery band (``VDD!``,
38.8 um tall on the 1P stores, 47 um on the 2P) and the array band (``VDDARRAY!``). With a 30 um pitch and
5 um straps, any band taller than 35 um holds a whole strap of each net. The grid stays 2 um clear of the
keep-out, because the router's checker holds TopMetal1 to its 1.64 um spacing against the keep-out
obstruction. Row pieces that no strap pair crosses are removed before the grid is drawn, since their
rails would float. On the current floorplan these are 86 pieces, 9.12 um wide, in the gap between the
program stores and the east logger column.

TopMetal1 widths of 4 and 20 um and a spacing of at least 4 um meet TM1.a and TM1.b (1.64 um), and no
strap is wider than 30 um, so none needs slits. The Metal5 straps are far below the 10 um width at which
the wider spacing applies. TopMetal1 covers about 20% and Metal5 about 14% of the core, below the minimum
densities of TM1.c and Mn.j, which the fill step has to make up.

Sizing for electromigration
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification allows 42% of the technology LEF's DCCURRENTDENSITY at 1.25 times the peak workload's
current. That is 0.42 mA/um on Metal1, 0.84 mA/um on Metal2 to Metal5, 6.3 mA/um on TopMetal1, 0.168 mA a
cut on Via1 to Via4 and 0.588 mA a cut on TopVia1. We expect 50 to 100 mW at the typical corner, so a rail
carries up to 100 mW / 1.2 V x 1.25 = 105 mA, and a tap's even share is 21 mA. The south taps feed the
lanes, so a tap strap and its TopVia1 arrays are sized for twice the share, 42 mA. That needs 42 / 6.3 =
6.7 um of TopMetal1 and 42 / 0.588 = 72 TopVia1 cuts. The 20 um tap strap carries 126 mA. Where it crosses
a 2.6 um Metal5 strap of its net it has 2 x 23 = 46 TopVia1 cuts, so the two crossings nearest the tap
hold 92 cuts. The 20 um width is set by how the current spreads into Metal5, not by the strap's own
rating. In a resistor model of the grid, a 10 um tap strap left a third more current in the Metal5
straps beside the tap and 40% more drop.

A trial on the current netlist, placed and repaired, with a switching activity of 0.2 on every net gave
106 mW at the typical corner (macros 65 mW). PDNSim, fed at the ten taps, found these largest currents,
here scaled to 1.25 times:

.. list-table::
   :header-rows: 1

   * - element
     - largest current at 1.25 x
     - limit
   * - TopMetal1 tap strap next to the tap
     - 26.5 mA
     - 126 mA (20 um)
   * - Metal5 over an SRAM, next to the north tap at 5W/6
     - 3.2 mA
     - 4.2 mA (5 um)
   * - TopVia1 array, Metal5 to TopMetal1
     - 1.5 mA
     - 4.7 mA (8 cuts, the smallest array)
   * - Metal4 supply pin of an SRAM
     - 0.63 mA
     - 2.36 mA (2.81 um)
   * - Via4 array onto an SRAM pin
     - 0.62 mA
     - 6.0 mA (36 cuts or more)
   * - via stack onto a Metal1 rail
     - 0.18 mA
     - 0.336 mA (two Via1 cuts)

The Metal5 straps over the SRAMs under the north taps are the closest, at 77% of their limit.

IR drop
~~~~~~~

The specification allows a static drop of 1.6% (19.2 mV) at the workload's own power. In the same trial
the worst drop was 8.0 mV on VDD and 8.2 mV on VSS, both at clock gates in the lane band, with averages of
4.5 and 5.0 mV. The TopMetal1 pitch was first W/30. Halving it brought the worst cell in an earlier trial
from 13.4 to 9.3 mV, since most of the drop at a clock gate is in the Metal1 rail between two straps. The
trial has no clock tree yet and its activity is not the workload's, so these figures are estimates until
sign-off measures the routed block.

Sizing for 130 MHz (release 1.3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At 130 MHz the workload draws 13% more, and release 1.2's grid projected to 65.5% of the derated limit on
the Metal1 rails at the typical corner and 71.7% at the fast corner at 1.25 times the workload's power,
against the 70% target. The hot spots are Metal1 rails of the lane band, near the south taps. Three grids
were built and judged by our EM check (``scripts/check_em.py``) on sign-off's drop analysis at 1.25 times
the 130 MHz workload; the figures are the worst Metal1 share of each rail.

.. list-table::
   :header-rows: 1

   * - grid
     - typical, VDD / VSS
     - fast, VDD / VSS
     - what it showed
   * - release 1.2's, 4 um pairs at W/60, plus 4 um lane band pairs midway up to 211 um (twice the stacks
       in the band)
     - 55.5% / 64.8%
     - 60.7% / 71.4%
     - the band pairs changed nothing: the worst rails are not the runs between two stacks
   * - 8 um pairs with 4 um band pairs, the band fence 1 um wider than a pair
     - 
     - 156% / 192%, drop 1.4%
     - the fence stood 1.1 um from the 8 um pairs, within TopMetal1's 1.64 um spacing, and the grid
       generator left out every stack of the 8 um pairs above the band
   * - 8 um pairs (4 um beside a tap strap), 3 um band pairs, fence 2.6 um from the 8 um pairs
     - see ``doc/power.rst``
     - 53.1% / 62.2% (on the layout before the final clock tree), 58.7% / 50.7% on the release layout
     - the release grid

What the first grid showed was measured by solving it again with one layer changed at a time (sign-off's
drop analysis, VSS, fast corner, the same per-cell power): twice the via cuts in every stack took the worst
rail from 71.4% to 92.4%, half of them to 63.4%, Metal5 at half its sheet resistance to 64.0%, and TopMetal1
at half its sheet resistance to 55.6%. By superposition, the worst rail piece (x = 1380.4 um, y = 56.7 um)
carried 12 uA from the cells within 40 um and 84 uA from cells up to 800 um away: the rails carry current
from strap to strap through the stacks, driven by the drop along the straps towards the taps, and less
drop along the straps is what lowers it. TopMetal1 carries no signals, so the main straps were doubled to
8 um at no cost to the read buses' Metal3 to Metal5 tracks; more or wider Metal5 straps would have cost
those tracks, and a lower cell density in the band would not have touched the shunt. The pairs beside a
tap strap stay 4 um, since the tap's 20 um pair leaves 4.2 um. The band pairs stay from the first grid, at 3 um
so that their fence keeps 2.6 um from the 8 um pairs. They halve the rail run that feeds each stack in the
band, but on their own they did not lower the worst rail, and no grid without them was built with the
8 um pairs, so their share in the release figure is not known. TopMetal1 now covers about 40% of the
core (45 pairs of 8 um, 9 of 4 um and the five 20 um tap pairs across the 2,413 um width).

Taps
~~~~

The tap points follow the die, and with the outline frozen they are fixed. For the die
(W = 2412.96 um, H = 1508.22 um) the pin centres are:

.. list-table::
   :header-rows: 1

   * - tap
     - VDD (layer, x, y)
     - VSS (layer, x, y)
   * - north, W/6
     - TopMetal1, 382.24, 1498.22
     - TopMetal1, 422.24, 1498.22
   * - north, W/2
     - TopMetal1, 1186.72, 1498.22
     - TopMetal1, 1226.72, 1498.22
   * - north, 5W/6
     - TopMetal1, 1990.72, 1498.22
     - TopMetal1, 2030.72, 1498.22
   * - south, W/5
     - TopMetal1, 462.40, 10.00
     - TopMetal1, 502.40, 10.00
   * - south, 3W/5
     - TopMetal1, 1427.68, 10.00
     - TopMetal1, 1467.68, 10.00

Sign-off feeds a net at its block pins, and these are the only ones. Where the sign-off configuration
names the sources itself, they read::

  [power]
  sources.VDD = [["TopMetal1", 382.24, 1498.22], ["TopMetal1", 1186.72, 1498.22], ["TopMetal1", 1990.72, 1498.22],
                 ["TopMetal1", 462.40, 10.00], ["TopMetal1", 1427.68, 10.00]]
  sources.VSS = [["TopMetal1", 422.24, 1498.22], ["TopMetal1", 1226.72, 1498.22], ["TopMetal1", 2030.72, 1498.22],
                 ["TopMetal1", 502.40, 10.00], ["TopMetal1", 1467.68, 10.00]]

``flow/pdn.tcl`` prints the same lines (``pdn: tap``) for each run.

Spare cells
-----------

From release 1.4 the layout carries spare cells, so that a fix after tape-out can be made in the metal and
via layers alone. Release 1.3 had none, and release 1.1's stop-on-fail change, the one change this block has
needed after layout, added 49 cells and changed every base layer. The spares sit in 22 clusters of about 30
cells each, near the control logic that a fix is most likely to touch. Each cluster holds gates, two scan
flops and the tie cells that hold every spare input.

Mix
~~~

The mix follows the gate-level delta of the two changes we know of: release 1.1's stop-on-fail change, as
its layout script mapped it, and the ELEMENTS fix of ``eco/elements.patch`` written in spare types
(``eco/changes/`` lists both).

.. list-table::
   :header-rows: 1

   * - type
     - stop on fail (1.1)
     - ELEMENTS fix
     - every cluster
     - ``regs`` clusters, extra
     - port clusters, extra
   * - ``sdfrbpq_1`` scan flop
     - 3
     - 0
     - 2
     -
     - 1, reset pin tied high
   * - ``mux2_1``
     - 3
     - 0
     - 2
     -
     - 1
   * - ``nand2_1``
     - 2
     - 1
     - 3
     -
     -
   * - ``nor2_1``
     - 4
     - 2
     - 3
     -
     -
   * - ``and2_1``
     - 6
     - 1
     - 2
     -
     - 1
   * - ``or2_1``
     - 6
     - 0
     - 2
     -
     -
   * - ``inv_1``
     - 5
     - 0
     - 2
     -
     -
   * - ``and3_1``
     - 5
     - 0
     - 1
     - 1
     -
   * - ``and4_1``
     - 2
     - 0
     - 0
     - 1
     -
   * - ``nor3_1``
     - 1
     - 1
     - 1
     -
     -
   * - ``nor4_1``
     - 3, and an ``or4``
     - 0
     - 1
     -
     -
   * - ``nor2b_1``, ``xor2_1``
     - 1 each
     - 0, 1
     - 1 each
     -
     -
   * - ``a21oi_1``, ``o21ai_1``
     - 0
     - 0
     - 1 each
     -
     -
   * - ``buf_4``
     - 6 taps
     - 0
     - 2
     -
     -
   * - ``dlygate4sd3_1``
     - 0
     - 0
     - 1
     -
     -

Release 1.1's change sat in the register file beside the scheduler, so the three ``regs`` clusters there
carry one more ``and3`` and an ``and4`` each. Together they hold its whole list: 6 flops for 3, 6
``buf_4`` for 6 taps, 9 ``and3`` and ``and4`` for 7, and its ``or4`` as a ``nand2`` of two ``nor2``
outputs. The ``a21oi``, ``o21ai`` and the delay cell are there for what neither change needed, an
and-or term and a hold fix.

The port registers of the lanes, the source strip and the fuse port reset synchronously on the third
stage of the core reset, so a spare flop on the asynchronous late reset cannot stand in for one. The six
port clusters hold a third flop with its reset pin tied high, and an ``and2`` and a ``mux2`` beside it for
the reset term and an enable. Every spare flop sits on an ungated clock leaf, so a register of a gated bank
needs a ``mux2`` for its enable, and the mix counts one for each flop. The ``axi`` cluster's flops run on
``aclk`` with the AXI reset and sit in the ``aclk`` chain.

Places and reach
~~~~~~~~~~~~~~~~

A fix is only as easy as the distance from the logic it changes to the spares. We measure that as the
reach, the Manhattan distance from each register of a control unit (register file, scheduler, decoder,
the four loggers, the fuse port and the lanes' stop and compare registers) to the nearest complete
cluster. The aim is 250 um, and no register may be more than 300 um away.

The places cover every control register of release 1.3's placement within 270 um with the fewest
clusters. The control registers are spread more widely than the floorplan's regions suggest: the placer
pulls the loggers' registers towards the middle of the die and the scheduler's port registers to the
south edge. A greedy cover over a 10 um grid needed 22 clusters at 270 um and 25 at 250 um. Twenty-five
clusters come to about 11,300 um2, over the cap below, so we kept the 270 um cover. Release 1.6's
placement put the background's configuration registers in the register file beside the source strip,
353 um from the nearest cluster, and some decoder fetch registers under the program stores 304 um from
``dec0``, so a 23rd cluster ``regs3`` serves the first and ``dec0`` moved 30 um east and 40 um north:
every control register is then within 298 um, and the spares come to 10,534 um2. Candidate places were
taken only where release 1.3's routed layout uses less than half of the Metal3 to Metal5 tracks in every
50 um bin under the cluster. That keeps the clusters off the read buses between the image macros and
along the logger channels, so that a fix's wires find tracks.

Release 1.8's rows stop short of the keep-out, and its placement moved logger 3's registers and the fuse
port's 346.5 um and 330.7 um from their nearest clusters (spare report of the release 1.8 sign-off).
``make spare_moves`` (``scripts/spare_moves.py``) reads the register dump of that placement, the
outline's list and a routed layout, and moves one cluster at a time, each within 200 um of where it
stands, to the place that most lowers the squared reach over 240 um summed over the units' worst
registers. A place qualifies only where no 50 um bin under the cluster holds half the tracks of any of
Metal3, Metal4 and Metal5 in release 1.8's routed layout. The register file's three anchored clusters,
the AXI slave's and the port clusters stay. Fourteen moves of eight clusters took the worst reach of that
placement from 355.1 um to 270.8 um. Five places that did not move read half or more there
(``regs3``, ``sched1``, ``dec2``, ``source``, ``lane2``): the rule held on the routed layout of the
release that chose each, and there it was applied to the moved places only.

Release 1.10's netlist has one more inverter on ``clk`` (the reset notice's falling-edge flop), and its
placement, different throughout, left logger 3 374.7 um from the nearest cluster. ``make spare_moves``
on that placement, against the first routed layout of the same netlist, moved eleven clusters in fourteen
steps and took the worst reach of the placement to 266.6 um; on the final layout it is 272.3 um (lane
0's ``fail_banks`` to ``regs1``, make spare_report in the working build). The table gives the places now,
and the Metal3-5 figure is the largest share of one layer's tracks in a bin under the place in that
routed layout. The places that read half or more (``regs2``, ``regs3``, ``lane0``, ``source``,
``lane2``) did not move.

.. list-table::
   :header-rows: 1

   * - cluster
     - place (um)
     - kind
     - Metal3-5 use in release 1.10's first routing
   * - ``regs0``, ``regs1``, ``regs2``, ``regs3``
     - (840, 730), (640, 710), (940, 580), (800, 280)
     - regs
     - 46%, 36%, 53%, 59%
   * - ``sched0`` (moved), ``sched1`` (moved)
     - (1040, 1040), (1030, 250)
     - standard
     - 28%, 49%
   * - ``dec0`` (moved), ``dec1`` (moved), ``dec2`` (moved)
     - (1030, 1200), (1240, 770), (820, 1060)
     - standard
     - 40%, 28%, 30%
   * - ``log0a`` (moved), ``log1a`` (moved), ``log0b`` (moved), ``log1b`` (moved)
     - (500, 1210), (490, 890), (1540, 640), (1850, 820)
     - standard
     - 30%, 45%, 23%, 41%
   * - ``log2a`` (moved), ``log3a`` (moved), ``log3b``
     - (1870, 600), (1720, 1130), (1870, 1330)
     - standard
     - 27%, 40%, 30%
   * - ``fuse``
     - (2230, 480)
     - port
     - 12%
   * - ``axi``
     - (330, 600)
     - aclk
     - 16%
   * - ``lane0``, ``lane1``, ``source``, ``lane2``, ``lane3``
     - (470, 210), (560, 40), (920, 50), (1430, 180), (1700, 20)
     - port
     - 51%, 47%, 51%, 55%, 40%

Area
~~~~

A standard cluster comes to about 425 um2 with its seven tie cells, a ``regs`` cluster to 459 um2 and a
port cluster to 530 um2. The spares are capped at 11,000 um2, 1.5% of the standard-cell area. The
cell-area goal of both sign-off configurations is 742,000 um2, release 1.3's 731,000 um2 plus that cap,
and the spare report holds the other cells to 731,000 um2, so that the spares cannot hide growth of the
clock tree or the repairs.

Connections
~~~~~~~~~~~

Every spare input is tied low through a tie cell of its own cluster, eight inputs at most on each, and
gate outputs stay open. The gates and the tie cells and nets are ``dont_touch``, so that no repair
resizes, buffers or splits them. The spare flops have D tied low, take ``scan_en`` and the late core
reset as most registers do, and are not ``dont_touch``.

The spares are inserted at the end of the clock tree stage, after the tree is built, and not after the
first global placement as first planned. With the spares placed before the tree, the tree builder built
1,902 to 1,978 buffers where release 1.3 has 1,360, four levels deeper and 0.3 ns later at every
register, and the other cells came within 1,500 um2 of their bound before routing. The spares moved only
264 flops, by 12 um at most. Taking the spares out again before the tree gave the same 1,902 buffers, so
the tree builder reacts to a small change of the placement rather than to the spares. Behind the tree,
each spare flop joins the nearest ungated leaf net with room under the fanout limit of 8, and the
stitched chains take it just ahead of a chain flop nearby, never between two stages of a synchronizer,
so that the 15 ``clk`` chains stay within one flop of each other (475 and 476 flops). ``runs/21`` has
the placements with and without spares.

Spare report
~~~~~~~~~~~~

``make spare_report`` (``scripts/spare_report.tcl``) reads the final database and lists each cluster
with its place, cells and ties, the reach of each unit and the worst, the spare area and the other cells'
area, and the free spares by type. It also writes a listing of the spares (``spares.tsv``) for the
mapping below. It fails on a tie cell with more than 8 loads, a spare gate with an open output and an
input off its cluster's ties, a spare flop whose clock passes a clock gate or does not reach its port, a
spare flop outside the chains, ``clk`` chains more than one flop apart, a reach over 300 um, spares over
11,000 um2 or other cells over 731,000 um2. The cell area must also equal that of
``scripts/check_utilization.tcl``. ``tests/cases/spare_bad.tcl`` writes a copy of a database with five
faults (a tie with 9 loads, a spare input on a design net, a spare flop on a gated clock, a spare flop
out of its chain, a cluster moved 400 um), and the report fails on each of them, and on release 1.3's
layout, which has no spares.

``make spare_mapping`` (``scripts/spare_mapping.py``) maps each change list of ``eco/changes`` onto the
free spares, nearest first from the centre of the register file, and fails when a cell finds no free
spare of its type within 300 um. A type that has run out may be made from others (an ``or4`` as a
``nand2`` of two ``nor2`` outputs, an ``or2`` as a ``nor2`` and an inverter, a buffer as two inverters).

Square outline
--------------

Release 1.7 is a derivative of the block in a square outline, for a chip that keeps the same four flash
banks and fuse bank but has a square slot for the block. It has the main layout's RTL, netlist,
constraints, testbench and flow, and is signed off at 115 and 130 MHz as the main layout is. The main
layout does not change: built after the outlines were split, its final DEF has release 1.6's MD5 (at
``THREADS=8``).

Everything that belongs to one outline stands in one file, ``flow/outline/wide.tcl`` for the main layout
and ``flow/outline/square.tcl`` for the derivative. The make variable ``OUTLINE`` (``wide``, the default,
or ``square``) picks the file, and the floorplan, power grid, placement and spare stages, the floorplan
check and the spare report read it. A file gives the die and its aspect, the keep-out, the macro places,
the pins, the arrangement of the program stores that the floorplan check expects, what the placement does
after the global placement, the TopMetal1 pattern, the taps that sign-off takes as power sources and the
spare cluster places. The logger columns and the order of the south pins are common to both and stay in
``flow/floorplan.tcl``. The data flow, and with it the order of the regions from south to north, is the
main layout's. The sections below give what the square changes.

Outline and keep-out
~~~~~~~~~~~~~~~~~~~~

The square keeps the main outline's area. A square as large as 2412.96 x 1508.22 um has a side of
1907.7 um, and rounded up to whole sites and rows that is 3,975 sites by 505 rows, a die of
1908.00 x 1908.90 um. The
core sits 21 sites and 3 rows inside it, as before. The fuse bank has not changed, so the keep-out keeps
its size rather than its fractions of the die: 482.88 x 378.00 um (1006 sites by 100 rows) at the
south-east corner. As in the main layout it holds no rows, has a placement blockage and an obstruction on
every routing layer, and the grid stays out of it.

As in the main layout, the first row above the keep-out is cut east of the keep-out's west edge, and the
rows west of it stop a site short. The grid stops 2 um short of the keep-out, and the Metal1 rail along
its top edge stops with it, so a cell placed on that piece of row would have no VDD. A trial placement put 4 cells on that piece of row, and the placement stage's supply check stopped
the stage (review row 103).

.. list-table::
   :header-rows: 1

   * - figure
     - square
     - main layout
   * - die
     - 1908.00 x 1908.90 um
     - 2412.96 x 1508.22 um
   * - core
     - 1887.84 x 1886.22 um
     - 2392.80 x 1485.54 um
   * - keep-out
     - x >= 1425.12 um, y <= 378.00 um
     - x >= 1930.08 um, y <= 378.00 um
   * - core west of the keep-out
     - 1,415.04 um
     - 1,920.00 um
   * - utilization at the floorplan, same netlist
     - 52.06% of the core less the keep-out
     - 52.15%

Both figures of utilization count the cells at 639,200 um2, flops as scan flops, and the macros at
1,124,282 um2.

Macros
~~~~~~

The logger columns are the main layout's, hanging from the north edge on the west and east edges. In the
square they leave a corridor of 482 um between them (712.91 to 1194.72 um), and every wire from the
columns' channels and the north pins to the rest of the block runs down it. The first arrangement stacked
the program stores and the code table in that corridor, as the main layout stacks them beside the east
column. The stores are 416.64 um wide, so two gaps of 32.5 um were left beside them. The first placement
read -0.581 ns of setup at 130 MHz slow (placement estimate with ideal clocks, where the main layout's
placement reads -1.348 ns), but the first global route failed. 543 nets had to cross y = 1368 um, where
the router counted 219 tracks in the two gaps, congestion reached 202% near (677, 1454) um, and the overflow
summed over the gcell edges came to 7,453 (review row 101).

The program stores now hang under the columns' inner corners, their backs to the columns and their pins
facing south into the decoder's band. The code table alone stands at the head of the corridor, below a
40 um band under the north pins for the clock port buffers and the test pins' logic. The global route then
ends with no overflow, and its tightest area (98%) lies in the image row's middle gap at (965, 619) um.

The span west of the keep-out is about a quarter shorter than in the main layout, so the lane band is
taller, 260 um against 200 um, for about the same area (368,000 against 384,000 um2). The image row runs
over the whole width with the main layout's side gaps of 60 um, which leaves a middle gap of 198.56 um,
and ``u_image_hi`` then stands partly over the keep-out. Its pins face south, so the source strip runs on
under the whole image row and keeps at least 80 um of rows above the keep-out (review row 97). That puts
the image row at 461.16 um, 83.16 um above the keep-out. West of the keep-out the lane band and the
source strip then have 450 um of rows, 90 um more than their 360 um.

.. list-table::
   :header-rows: 1

   * - instances
     - orientation
     - lower-left corners (um)
   * - ``g_bank[0].u_log``, ``g_bank[0].u_colcnt``
     - R0, MX
     - (10.08, 1757.70), (10.08, 1519.56)
   * - ``g_bank[1].u_log``, ``g_bank[1].u_colcnt``
     - R0, MX
     - (10.08, 1360.80), (10.08, 1122.66)
   * - ``g_bank[3].u_log``, ``g_bank[3].u_colcnt``
     - R0, MX
     - (1194.72, 1757.70), (1477.92, 1519.56)
   * - ``g_bank[2].u_log``, ``g_bank[2].u_colcnt``
     - R0, MX
     - (1194.72, 1360.80), (1477.92, 1122.66)
   * - ``u_prog_even``, ``u_prog_odd``
     - R0, R0
     - (296.16, 899.64), (1195.20, 899.64)
   * - ``u_code``
     - R0
     - (745.44, 1735.02)
   * - ``u_image_lo``, ``u_image_hi``
     - R0, R0
     - (70.08, 461.16), (1053.12, 461.16)

The halo (15 um), the logger channel (100 um) and the gap between the two banks of a column (20 um) are
the main layout's.

Pins
~~~~

The 769 flash pins go south on Metal2 in bank order, with ``flash_wdata`` between banks 1 and 2, over the
span from 15 um inside the core to 15 um short of the keep-out. That is 25.44 to 1409.76 um, with the
pins 1.80 um apart on average. The main layout's pin code rounds the pitch down to whole sites (0.48 um).
There that costs little (2.46 to 2.40 um), but here it would cost a fifth. At 1.44 um the pins fill only
1,106 um, from 164.64 to 1270.56 um, and lanes 0 and 3 would reach about 150 um past the ends of the pin
row (review row 100). So each pin stands on the Metal2 track nearest an even spread over the whole span,
and gaps of three and four tracks (1.44 and 1.92 um) mix to the average.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - placement
   * - ``flash0_*``, ``flash1_*``
     - south
     - 25.4 to 308.6 um, 310.1 to 593.3 um
   * - ``flash_wdata``
     - south
     - between banks 1 and 2
   * - ``flash2_*``, ``flash3_*``
     - south
     - 841.9 to 1125.1 um, 1126.6 to 1409.8 um
   * - ``fuse_valid``, ``fuse_data``, ``fuse_ready``
     - east
     - from 393 um, 15 um above the keep-out, 4.2 um pitch
   * - ``s_axi_*``
     - west
     - centred between the lane band's top (271.34 um) and the program stores' halo (884.64 um)
   * - ``aclk``, ``axi_rst_n``
     - north
     - from 752.9 um, 40 um east of the west column, 9.6 um pitch
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - north
     - from 782.9 um, 4.8 um pitch
   * - ``clk``, ``rst_n``
     - north
     - from the middle of the edge (953.76 um), 9.6 um pitch

Lanes
~~~~~

Left to itself, the placer put lane 0's read compare (137 capture registers, median x 398 um) 89 um east
of bank 0's pins, towards the logic that the lanes share. Lanes 1 to 3 lay within their banks' spans. The
main layout has the same pull (lane 0 at 505 um against bank 0's 48 to 425 um), and there the floorplan
check only notes it. Three ways of holding the lanes were tried, each judged at the first global route
at 130 MHz slow, after the repair on global routes.

.. list-table::
   :header-rows: 1

   * - placement
     - wire (um)
     - overflow, summed over the gcell edges
     - setup (ns)
   * - placer alone (before)
     - 4,306,620
     - 1,895
     - +0.513, lane 0 outside its bank
   * - a placement region, the lane band's height, for each lane's compare cone
     - 5,031,614
     - 7,636
     - +0.102, and hold -0.840 ns
   * - a placement region for each lane's 137 capture registers
     - 5,144,368
     - 11,748
     - -0.135
   * - cones moved behind their banks after the global placement (kept)
     - 4,379,685
     - 1,686
     - +1.115, and hold +0.023 ns

The regions held the lanes, but the placer places each region as a problem of its own, and the rest of
the block paid for it in wire and overflow (review row 102). The kept method is the square's
``outline_after_global_placement``, which the placement stage runs after the global placement. It follows
each bank's read data from its pins through the logic up to and with the first registers (411 cells a
lane), moves every cell of that cone that lies outside the bank's pin span to the span's nearer edge
(170, 98, 89 and 136 cells for lanes 0 to 3), and holds the cones in place while the placer goes on from
the present places. The cones are released afterwards, for detailed placement and the repairs. The
medians of the capture registers then lie at 285, 443, 1084 and 1221 um, each inside its bank's span.

Power grid
~~~~~~~~~~

The square keeps the main layout's kind of grid: Metal1 rails, TopMetal1 pairs north to south, 2.6 um
Metal5 straps every 10 rows, and the SRAM grids. The taps stand at the same fractions of the width (W/6,
W/2 and 5W/6 north, W/5 and 3W/5 south), and all of them fall on multiples of W/60. At W/60 = 31.8 um the
main layout's pattern does not fit. A tap pair's 20 um straps reach 30 um either side of the tap column,
over the 4 um straps of the pairs at the next multiples (25.8 to 29.8 um from the column), which is a VDD
to VSS short at every tap column. The main layout's lane band straps also end at 211 um, 60 um under the
top of the square's band (review row 96). The TopMetal1 pattern was therefore drawn again from the
spacing rules:

- Pairs of 8 um straps, VDD west and VSS east, 8 um apart, centred on the multiples of W/60.
- At a tap column, the 20 um tap pair (VDD 20 um west of the column, VSS 20 um east) and a 3 um pair in
  the 20 um gap between them, VSS west and VDD east, 6.8 um apart.
- The pairs on either side of a tap give way. Each of the two spaces that they leave, 21.6 um from the
  tap pair to the next pair out, holds a pair of 5.4 um straps 3.6 um apart, in the nets' order.
- Between the taps at 318.0 and 381.6 um, two multiples apart, nothing fits.

That makes 126 straps in 63 pairs. No two neighbours carry the same net, and the least space is 3.6 um.
The rule (TM1.b) asks 1.64 um, but the grid generator drops a strap without a message when it comes within
about 3.5 um of one drawn before it: straps were dropped at 2.0 to 3.0 um and kept at 3.6 um. The pattern
therefore stops with an error on any space under 3.6 um (review row 104). TopMetal1 covers about 54% of
the width. Around the north tap at 954.0 um the straps run as follows, west to east:

.. list-table::
   :header-rows: 1

   * - strap
     - net
     - width (um)
     - centre (um)
     - space to the next (um)
   * - pair at 890.4 um
     - VDD, VSS
     - 8
     - 882.4, 898.4
     - 8.0, 3.6
   * - filler pair
     - VDD, VSS
     - 5.4
     - 908.7, 917.7
     - 3.6, 3.6
   * - tap strap
     - VDD
     - 20
     - 934.0
     - 3.6
   * - pair in the tap's gap
     - VSS, VDD
     - 3
     - 949.1, 958.9
     - 6.8, 3.6
   * - tap strap
     - VSS
     - 20
     - 974.0
     - 3.6
   * - filler pair
     - VDD, VSS
     - 5.4
     - 990.3, 999.3
     - 3.6, 3.6
   * - pair at 1017.6 um
     - VDD, VSS
     - 8
     - 1009.6, 1025.6
     - 8.0, 7.8

A Metal1 rail then runs from one via stack of its net to the next over no more than the main layout's
rails beside a tap in its lane band, except between the two taps that stand two multiples apart. So the
taller lane band gets no straps of its own, and the grid no fence.

.. list-table::
   :header-rows: 1

   * - Metal1 run between via stacks of a net
     - square
     - main layout
   * - between two pairs
     - 31.8 um
     - 25 um in the lane band, with its band straps
   * - beside a tap
     - up to 32.5 um
     - 33 um in the lane band, 56 um above it
   * - between the taps at 318.0 and 381.6 um
     - 37.6 um
     -

The specification allows a static drop of 2% per rail, but the chip's own grid takes 1.4% of the supply
up to the taps, and the two drops add. The block keeps the other 0.6% at 1.25 times the 130 MHz
workload's power, which is 0.48% at the workload's own power, since the drop scales with the current
(review row 99). The straps stay as the pattern gives them. ``make check_ir_share`` holds sign-off's
130 MHz drop at the typical corner to 0.48% for either outline (the main layout reads 0.42%). On the
square, sign-off reads 0.36% at 65.61 mW (0.45% at 1.25 times it),
and our EM check reads
Metal1 60.7% / 66.4%, Metal5 49.7% / 54.8% and TopMetal1 9.1% / 10.1% of the derated limit at 1.25 times the 130 MHz workload, typical / fast (Supply sign-off, section Release 1.7).

Taps
~~~~

The taps are 20 x 20 um TopMetal1 pins, as in the main layout, VDD 20 um west of the tap column and VSS
20 um east. The square's sign-off configurations list them as power sources, and ``make check_configs``
compares every configuration's sources with the taps of its outline file (review row 98).

.. list-table::
   :header-rows: 1

   * - tap
     - VDD (layer, x, y)
     - VSS (layer, x, y)
   * - north, W/6
     - TopMetal1, 298.00, 1898.90
     - TopMetal1, 338.00, 1898.90
   * - north, W/2
     - TopMetal1, 934.00, 1898.90
     - TopMetal1, 974.00, 1898.90
   * - north, 5W/6
     - TopMetal1, 1570.00, 1898.90
     - TopMetal1, 1610.00, 1898.90
   * - south, W/5
     - TopMetal1, 361.60, 10.00
     - TopMetal1, 401.60, 10.00
   * - south, 3W/5
     - TopMetal1, 1124.80, 10.00
     - TopMetal1, 1164.80, 10.00

Spare places
~~~~~~~~~~~~

The square carries 23 clusters of release 1.4's mix, of the main layout's kinds: six port clusters, the
``aclk`` cluster, four ``regs`` clusters and twelve standard ones. The main layout's places do not fit
the square, so ``make spare_places`` (``scripts/spare_places.py``) writes them from the square's
placement, and they are copied into the outline file's list. The clusters go in at the clock tree stage,
so the list is written once from a placement and not at every build. The generator works in four steps:

- The fuse port, the AXI slave, the source strip and each lane's stop and compare registers anchor a
  cluster at the median of their registers.
- The other clusters cover the control registers with a greedy cover at the smallest reach that the count
  of clusters allows, found by a binary search.
- A cover that needs fewer clusters than the count puts the rest at the worst registers.
- Each cluster then moves to the free place of a 10 um grid nearest the Manhattan centre of the registers
  that it serves, for as long as the worst reach falls.

Release 1.8's placement, with the rows stopping short of the keep-out, left release 1.7's places 394.8 um
(logger 3) and 361.8 um (the fuse port) from a complete cluster, over the limit, so the list was written
again from that placement. On the placement the worst register lies 255.5 um from its cluster (logger 0),
and on release 1.9's final layout 258.6 um (logger 0's ``element_d8[4]`` to ``log0b``, make spare_report
in the working build). The main layout took places only where its routed layout used less than half of the
Metal3 to Metal5 tracks in every 50 um bin; that rule was not applied to the square's places.

Floorplan check
---------------

``scripts/check_floorplan.tcl`` holds a floorplanned or placed layout to the targets above and to the
scan plan. It runs in OpenROAD on a DEF (``DEF``) or in the layout tool on its database (``ODB``), reads
the chain listing of the scan stitch (``SCAN_CHAINS``), prints one line for each rule and exits with 1
when a rule fails, or with 2 when it cannot run. The chain listing has one line for each chain,
``chain clock length``, and lines that start with ``#`` are comments. Any other line fails the check. The
check takes the die, the aspect, the keep-out, the arrangement of the program stores and whether the
south pins fill their span from the outline file that ``OUTLINE`` picks (``OUTLINE_TCL``), and fails if
it cannot read one.

.. list-table::
   :header-rows: 1

   * - rule
     - passes when
   * - utilization
     - 51% to 53% at the floorplan, 51% to 56% once placed (placement adds buffers and sizes cells up)
   * - aspect
     - die width over height within 0.01 of the outline's (1.6 wide, 1.0 square)
   * - outline
     - the outline's frozen die within 0.005 um (2412.96 x 1508.22 um wide, 1908.00 x 1908.90 um square)
   * - keepout_cells, keepout_placement, keepout_obstructions, keepout_wires
     - the outline's keep-out holds no instance, row, signal wire, grid shape or pin, and has a placement
       blockage and an obstruction on every routing layer
   * - pin_sides, flash_order, fuse_pins, axi_pins, clock_pins
     - every signal port is on its edge as in the pin table, the south groups are in bank order west of
       the keep-out, the fuse port lies within a quarter of the height above the keep-out, the AXI port
       below the west logger column, and ``clk`` within a tenth of the width from the middle
   * - south_pins
     - every flash pin on a Metal2 track and no two closer than a track, and where the outline fills the
       span (square) the first and last pin within 1 um of its ends
   * - lane_behind_bank
     - once placed, the median x of each lane's capture registers (the first flops that its bank's read
       data reaches) inside its bank's pin span, and only a note in the wide outline, where lane 0 lies
       outside
   * - macro_orientation, macro_overlap, macro_halo, macro_arrangement
     - 13 macros at R0 or MX inside the die, none overlapping, each with a blockage and no cell within
       10 um, and the columns, rows and pairs as in the region table, with the program stores and code
       table as the outline arranges them
   * - macro_pins
     - every SRAM signal pin has a row within 40 um straight in front of it
   * - tm1_spacing
     - every VDD shape on TopMetal1 (straps, via stack plates, pins) at least 1.64 um from every VSS shape
   * - routing_layers
     - signal pins on Metal2 to Metal4, no signal wire and no router setting above Metal5, no grid shape
       above TopMetal1
   * - scan_chains
     - 15 chains on ``clk`` within 2% (at least one flop) of each other, one on ``aclk``, and as many flops
       listed as there are scan flops

``tests/cases/floorplan_bad.tcl`` writes a copy of a placed DEF with ``u_code`` turned to R90, a cell
moved into the keep-out, a Metal3 wire drawn across it and the die 4.8 um narrower. The check fails it on
outline, keepout_cells, keepout_placement, keepout_obstructions, keepout_wires, macro_orientation,
macro_halo and macro_arrangement. The keep-out rules fail more widely than the drawn faults alone would
make them, because the check derives the keep-out from the narrower die.

``make check_floorplan_bad`` runs with ``OUTLINE=square`` on three broken copies of the square's
floorplan and grid, and fails unless each fails its own rule. ``tests/cases/tm1_w60.tcl`` draws the main
outline's TopMetal1 pattern on the square, which fails tm1_spacing with 20 overlapping pairs.
``tests/cases/macro_faces_keepout.tcl`` moves ``u_image_hi`` down to y = 383.0 um, 5 um above the
keep-out, which fails macro_pins with 188 pins. ``tests/cases/square_site_pitch.tcl`` places the south
pins with the main outline's pin code, which fails south_pins. CI runs the square's floorplan, placement,
early sign-off run and floorplan check, and these three cases.
