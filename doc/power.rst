Supply sign-off
===============

fbist is fed by the chip's TopMetal2 straps through ten TopMetal1 taps, five for VDD and five for VSS,
three on the north edge and two on the south edge. Inside the block the grid has three layers: Metal1
rails along the cell rows, Metal5 straps every ten rows, and TopMetal1 straps from edge to edge in VDD and
VSS pairs at a pitch of W/60 (40.2 um), with a 20 um tap strap under each tap. A via stack joins every
TopMetal1 strap to every rail of its net that it crosses, and each SRAM has its own Metal5 grid over its
Metal4 supply pins. The floorplan document (section Power grid) gives the sizes and how they were chosen.
This document gives what the routed block draws and how close the grid comes to its limits, and the
currents that chip integration needs at the taps.

The figures are those of release 1.2. Unless a table says otherwise, they come from the sign-off folder
of ``make signoff SIGNOFF_FLAGS=--record`` on 19c1043, read by ``make check_em``, and from runs made
afterwards on the same final layout (DEF MD5 ``56ab7565bdb72000f97970126f1e01c2``). The pictures come
from ``make ir_map`` on the same folder. Release 1.2 keeps the floorplan, outline and power grid of
release 1.1 and has a new placement and clock tree. The sections Hot spots and Release 1.2 compare it
with release 1.1.

Limits
------

The specification asks for two things at 1.25 times the peak workload's power: a static drop within 2% of
the supply on each rail, and a DC current density within 70% of a derated limit in every power wire and
via. The derated limit is 60% of the technology LEF's DCCURRENTDENSITY, for a 150 C junction and a
15-year mission profile. So the target is 42% of the LEF's figure.

.. list-table::
   :header-rows: 1

   * - layer
     - LEF limit
     - derated (60%)
     - target (70% of derated)
   * - Metal1
     - 1 mA/um
     - 0.60 mA/um
     - 0.42 mA/um
   * - Metal2 to Metal5
     - 2 mA/um
     - 1.20 mA/um
     - 0.84 mA/um
   * - TopMetal1
     - 15 mA/um
     - 9.0 mA/um
     - 6.3 mA/um
   * - Via1 to Via4
     - 0.4 mA a cut
     - 0.24 mA a cut
     - 0.168 mA a cut
   * - TopVia1
     - 1.4 mA a cut
     - 0.84 mA a cut
     - 0.588 mA a cut
   * - TopVia2 (the chip's)
     - 10 mA a cut
     - 6.0 mA a cut
     - 4.2 mA a cut
   * - TopMetal2 (the chip's)
     - 16 mA/um
     - 9.6 mA/um
     - 6.72 mA/um

The grid is a linear network fed from ideal taps, so every current and every drop scales with the power.
We therefore run the workload once and multiply by 1.25, rather than inventing a heavier workload. The
sign-off command holds the drop at the workload's own power to 1.6%, which is the same 2% at 1.25 times.

Peak workload
-------------

The peak workload is an all-bank read element: all four lanes compare a 137-bit word every cycle over 4,096
addresses, with a checkerboard background and its inverse on alternate words. The testbench's workload
run (``+test=workload``) does this for 8,192 read cycles and prints the time of its first compare and of
its last compare plus five cycles, which bound the window of the activity. The sign-off command runs it
on the final netlist with extracted parasitics at the typical corner (1.20 V, 25 C), at the signed-off
8.695 ns period.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - window
     - 5,795.2 ns to 77,059.4 ns (71,264 ns, 8,196 cycles)
   * - power
     - 64.38 mW (internal 48.42, switching 15.95, leakage 0.01)
   * - of which clock network
     - 18.53 mW
   * - of which SRAMs
     - 1.55 mW
   * - current per rail
     - 53.65 mA at the workload, 67.06 mA at 1.25 times

The clock network is every clock buffer and clock gate, with the switching power of the net that each
drives. The clock pins of the registers and SRAMs are not in it. Their power is booked to the register or
the SRAM.

The cells in the lowest fifth of the block's height, the lane band and the source strip, draw 36.5 mW of
the 64.4 mW (57%). The lanes and the background generator alone draw 26.4 mW. The SRAMs are nearly idle
during a read element. No fail is logged and the background comes from the generator, so no macro is
enabled in the window, and the 1.55 mW is the clock power of the two-port log and column-count stores.

Electromigration
----------------

Each table gives, for each layer and via type, the worst current density at 1.25 times the workload's
current, the derated limit, and the share of it used (the target is 70%). Vias are grouped by role: the
rail stacks from Metal1 up to TopMetal1 (two cuts on each level), the TopVia1 arrays where a Metal5 strap
crosses a TopMetal1 strap, and the Via4 and TopVia1 arrays of the SRAM grids. The place is the middle of
the wire or via, in um, and the tap is the nearest one.

VDD:

.. list-table::
   :header-rows: 1

   * - layer or via
     - worst
     - derated limit
     - share
     - place
     - tap
   * - Metal1 rail
     - 0.347 mA/um
     - 0.60 mA/um
     - 57.9%
     - rail at y = 52.92, x = 1239.0, entering the stack of the narrow strap at x = 1242.6 from the west
     - south 2
   * - Via1 to Via4, rail stacks
     - 0.055 mA a cut
     - 0.24 mA a cut
     - 22.9%
     - (462.40, 15.12), under the tap strap
     - south 1
   * - Via4 onto SRAM pins
     - 0.011 mA a cut
     - 0.24 mA a cut
     - 4.5%
     - (379.52, 1421.02), ``g_bank[0].u_log``
     - north 1
   * - Metal5 strap
     - 0.562 mA/um
     - 1.20 mA/um
     - 46.8%
     - y = 13.2, x = 1403.4 to 1418.4, between the tap strap and its west neighbour (46.2% at south 1)
     - south 2
   * - TopVia1, rail stacks
     - 0.055 mA a cut
     - 0.84 mA a cut
     - 6.5%
     - (462.40, 15.12)
     - south 1
   * - TopVia1, strap crossings
     - 0.138 mA a cut
     - 0.84 mA a cut
     - 16.5%
     - (1241.76, 1487.43), 4 cuts
     - north 2
   * - TopVia1, SRAM grids
     - 0.057 mA a cut
     - 0.84 mA a cut
     - 6.8%
     - (1243.88, 1428.10), ``u_prog_even``
     - north 2
   * - TopMetal1 strap
     - 0.695 mA/um
     - 9.0 mA/um
     - 7.7%
     - tap strap at its tap
     - north 1

VSS:

.. list-table::
   :header-rows: 1

   * - layer or via
     - worst
     - derated limit
     - share
     - place
     - tap
   * - Metal1 rail
     - 0.310 mA/um
     - 0.60 mA/um
     - 51.7%
     - rail at y = 94.50, x = 739.7, 12 um east of the stack of the strap at x = 727.8
     - south 1
   * - Via1 to Via4, rail stacks
     - 0.049 mA a cut
     - 0.24 mA a cut
     - 20.5%
     - (1467.68, 34.02), under the tap strap
     - south 2
   * - Via4 onto SRAM pins
     - 0.011 mA a cut
     - 0.24 mA a cut
     - 4.8%
     - (430.51, 1436.02), ``g_bank[0].u_log``
     - north 1
   * - Metal5 strap
     - 0.555 mA/um
     - 1.20 mA/um
     - 46.2%
     - y = 31.7, x = 510.8 to 526.7, between the tap strap and its east neighbour (46.0% at south 2)
     - south 1
   * - TopVia1, rail stacks
     - 0.047 mA a cut
     - 0.84 mA a cut
     - 5.6%
     - (502.40, 41.58)
     - south 1
   * - TopVia1, strap crossings
     - 0.101 mA a cut
     - 0.84 mA a cut
     - 12.0%
     - (1492.00, 32.13), 8 cuts, east of the tap strap (11.7% at south 1)
     - south 2
   * - TopVia1, SRAM grids
     - 0.025 mA a cut
     - 0.84 mA a cut
     - 3.0%
     - (422.24, 1436.02), ``g_bank[0].u_log``
     - north 1
   * - TopMetal1 strap
     - 0.812 mA/um
     - 9.0 mA/um
     - 9.0%
     - tap strap at its tap
     - south 2

Every wire and via is within the target. The worst share is 57.9%, on a VDD Metal1 rail, so the block can
take 1.21 times the peak workload's current at 1.25 times before a Metal1 rail reaches 70%. Metal2 to
Metal4 carry no grid wire of their own.

.. image:: em_density.png
   :width: 100%

The picture shows the largest share of the derated limit of any wire or via in each 4 um square, from
white (none) to red (70%), with the SRAMs outlined, the taps in black and the worst place framed.

Static drop
-----------

.. list-table::
   :header-rows: 1

   * - rail
     - at the workload
     - at 1.25 times
     - target at 1.25 times
     - worst cell
   * - VDD
     - 5.19 mV (0.43%)
     - 6.49 mV (0.54%)
     - 24 mV (2%)
     - ``clkbuf_0__00826_`` (buf_16, root buffer of lane 0's gated stage 2 clock) at (877.68, 340.71), in
       the middle image gap, 23 um east of ``u_image_lo``
   * - VSS
     - 5.60 mV (0.47%)
     - 7.00 mV (0.58%)
     - 24 mV (2%)
     - ``u_background.expected_word[42]$_DFF_PP0_`` (sdfrbpq_1) at (956.58, 41.28), lane band, midway
       between south 1 and south 2

.. image:: ir_drop.png
   :width: 100%

The map gives the largest drop of any cell pin in each 4 um square, on a scale up to the worse rail's
worst, with the worst cell framed. Note that the taps are ideal sources here, so whatever the chip's
TopMetal2 drops on the way to them adds to these figures. The block uses 0.58% of the 2% at 1.25 times,
which leaves about 1.42% for the chip's straps.

Hot spots
---------

Both the current density and the drop peak in the lane band along the south edge or just above it,
because that is where the current is drawn: 57% of the block's power in the lowest fifth of its height, while the SRAMs above
draw almost nothing during a read element.

The Metal1 rails are worst where a rail enters the via stack of a strap. Each stack feeds half a strap
pitch of rail on either side, about 20 um, so a rail's current is set by the density of the cells that it
serves and by the strap pitch, not by the distance to a tap. The four worst VDD rails (57.9%, 55.8%, 52.9%
and 52.1%) all lie on the rail at y = 52.92 between x = 1120 and 1281, each on the west side of a stack.
The worst one enters the stack of the narrow strap just east of the north 2 tap strap. That stack and the
next one west, under the tap strap, are 55.8 um apart rather than one pitch, so it feeds a longer piece of
rail on its west side, and a ``sg13g2_buf_16`` of lane 2's gated clock sits on that piece. The worst VSS
rail lies between the two south taps, 237 um east of south 1 and 12 um from the nearest stack. Of the rail
segments over 30% of the derated limit, all 424 on VDD and all 433 on VSS lie in the lowest 300 um.

The Metal5 hot spots are few and local: the lowest Metal5 strap of each net at each south tap, over the
15 um between the 20 um tap strap and the next narrow strap of the same net. That short piece carries
the tap's current sideways into the neighbouring strap, which serves the lane band. Two segments per rail
are over 40%, and the next ones, one strap higher, are at 35%. The rail stacks under the south tap
straps come next (23% and 20%). They have only two cuts, since the rail is 0.44 um wide, and the rows
right under a tap draw straight from them.

The drop has two peaks. On VSS it is largest in the lane band midway between the two south taps, the
point of the band farthest from both, and the middle image gap comes second (5.42 mV). On VDD the order is
the other way round: the worst cell is at the west end of the middle image gap, among the root buffers of
lane 0's gated clocks, and the lane band midway between the south taps follows at 5.07 mV. The cells
in the gap draw 2.65 mW, and the gap sits right above that midpoint of the band.

The hot spots moved with release 1.2's new placement and clock tree. The floorplan and grid are those of
release 1.1:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (``make signoff`` on c1ce3d9)
     - release 1.2 (``make signoff`` on 19c1043)
   * - power, all and in the lowest fifth
     - 61.73 mW, 34.8 mW (56%)
     - 64.38 mW, 36.5 mW (57%)
   * - power of the cells in the middle image gap
     - 2.55 mW
     - 2.65 mW
   * - worst drop, VDD
     - 5.15 mV, lane band midway between the south taps
     - 5.19 mV, middle image gap (lane band 5.07 mV)
   * - worst drop, VSS
     - 5.52 mV, lane band midway between the south taps
     - 5.60 mV, lane band midway between the south taps
   * - worst VSS drop inside the middle image gap
     - 5.46 mV
     - 5.42 mV
   * - worst Metal1 rail at 1.25 times, VDD
     - 49.1%, strap west of the north 1 tap strap (x = 357)
     - 57.9%, strap east of the north 2 tap strap (x = 1239)
   * - worst Metal1 rail at 1.25 times, VSS
     - 49.1%, x = 768
     - 51.7%, x = 740
   * - Metal1 rail segments over 30%, VDD and VSS
     - 437 and 499
     - 424 and 433
   * - worst Metal5 strap at 1.25 times, VDD and VSS
     - 44.6% and 45.0%
     - 46.8% and 46.2%

The block draws 4.3% more. The Metal5 pieces and the rail stacks at the south taps rose by about as much,
within a point, and stayed in the same places. The worst VDD rail rose by 8.8 points although fewer rail
segments are over 30%. The rails follow the local cell density, not the total. The two rows on the rail at
y = 52.92 between x = 1100 and 1290 draw 0.20 mW against 0.16 mW in release 1.1, and 0.06 mW of it is in
``sg13g2_buf_8`` and ``sg13g2_buf_16`` clock buffers against 0.03 mW. The worst VDD drop moved from the
lane band into the middle image gap, but it changed by only 0.04 mV.

If a later derivative needs more margin, the first limit is the Metal1 rail in the lane band, which would
reach 70% at 1.21 times the judged current (1.25 times the workload's). The Metal5 piece beside the south
taps follows at 1.50 times.
No single change moves both, and we would make these two together:

- A second TopMetal1 pair between every two pairs over the lane band. Each stack then serves half as much
  rail, so the rail and stack currents halve. It costs Metal2 to Metal4 tracks at every rail crossing, in
  the band that carries the four read buses, so it should only cover the lowest 300 um.
- A second 2.6 um Metal5 piece of the same net one row above the lowest strap, from each south tap strap
  to its neighbours, which halves the current in that piece. Widening the strap itself does not work,
  because a Metal5 strap wider than the gap between two rails blocks their via stacks.

By the same scaling, the limit would then be the Metal5 strap one pitch higher, at 35%, and the block
could take about 2.0 times the judged current instead of 1.21. These are estimates that we have not run.
The drop has far more room (0.58% of 2%), so neither change is needed for it.

Tap currents
------------

Each tap's current is what flows between the tap's own TopMetal1 nodes, which the solver holds at the
supply, and the rest of the grid. The five taps of each rail add up to the workload's power over 1.20 V
within 0.01 mA (``check_em`` requires 1%). The last two columns give the least TopVia2 cuts and TopMetal2
width that carry the larger rail's current at 1.25 times under the same derating and target (4.2 mA a
cut, 6.72 mA/um). They are a lower bound for one tap alone. A strap that feeds several taps must carry
their sum, and the MBIST figures below are larger at the north 3 tap.

.. list-table::
   :header-rows: 1

   * - tap
     - VDD centre (um)
     - VDD mA
     - VDD mA at 1.25 times
     - VSS centre (um)
     - VSS mA
     - VSS mA at 1.25 times
     - TopVia2 cuts
     - TopMetal2 width (um)
   * - north 1
     - 382.24, 1498.22
     - 11.12
     - 13.90
     - 422.24, 1498.22
     - 11.86
     - 14.83
     - 4
     - 2.21
   * - north 2
     - 1186.72, 1498.22
     - 8.11
     - 10.13
     - 1226.72, 1498.22
     - 7.07
     - 8.84
     - 3
     - 1.51
   * - north 3
     - 1990.72, 1498.22
     - 9.04
     - 11.30
     - 2030.72, 1498.22
     - 8.82
     - 11.02
     - 3
     - 1.68
   * - south 1
     - 462.40, 10.00
     - 12.63
     - 15.78
     - 502.40, 10.00
     - 12.77
     - 15.96
     - 4
     - 2.38
   * - south 2
     - 1427.68, 10.00
     - 12.76
     - 15.94
     - 1467.68, 10.00
     - 13.13
     - 16.41
     - 4
     - 2.44
   * - all five
     -
     - 53.65
     - 67.06
     -
     - 53.64
     - 67.05
     -
     -

Each tap pin is 20 x 20 um, with room for far more TopVia2 cuts than these. The south taps carry the lane
band and take 47% to 48% of the current during a read element. These are typical-corner figures, as the
sign-off command judges them. The fast corner raises every tap current by about 10% (section Corners).

What the check does not judge
-----------------------------

The solver also places resistors in metal that is not the block's grid: the Metal4 supply pins of the
SRAMs and the Metal1 supply pins of the cells. Their width is the macro's or the cell's own drawing, which
the DEF does not carry, and that metal is the SRAM and cell libraries' to rate, not the grid's. So
``check_em`` counts these resistors and prints the largest current, but judges only the wires and vias
that ``flow/pdn.tcl`` draws.

.. list-table::
   :header-rows: 1

   * - rail
     - metal
     - resistors
     - largest current at 1.25 times
   * - VDD
     - cell supply pins, Metal1
     - 16,861
     - 0.099 mA
   * - VDD
     - SRAM supply pins, Metal4
     - 5,584
     - 0.662 mA
   * - VSS
     - cell supply pins, Metal1
     - 15,930
     - 0.102 mA
   * - VSS
     - SRAM supply pins, Metal4
     - 4,832
     - 1.535 mA

For scale, 0.102 mA on a 0.44 um cell rail would be 0.23 mA/um (39% of the Metal1 derated limit), and
1.535 mA on the narrowest SRAM pin, 2.81 um, would be 0.55 mA/um (46% of the Metal4 derated limit).

Other activities
----------------

The read element is the peak workload, but three other activities could draw more: the MBIST march over
all macros, a program element, and scan shift. Each is measured by the sign-off command's power and ir
checks on the same final layout, through ``signoff/fbist_activity.toml``, which repeats the block's
configuration and names the activity's testbench run and window as its workload. ``make power_modes``
runs all four (``make power_read`` and so on for one) into ``build/power_NAME``, and runs ``check_em`` on
each. The other activities are judged at their own power, without the 1.25 factor.

.. list-table::
   :header-rows: 1

   * - activity
     - testbench run and window
     - mode, clock
   * - read (the peak workload)
     - ``test=workload``, first to last compare, 8,196 cycles
     - func, 8.695 ns
   * - MBIST
     - ``+test=mbist`` (no stuck bit), 5,000 cycles of the second march over all 13 SRAMs
     - func, 8.695 ns
   * - program
     - ``test=program_erase``, the LFSR program element on all four banks, 64 cycles
     - func, 8.695 ns
   * - scan shift
     - ``+test=scan_shift +period_ns=40``, 3,000 shift cycles of random data into all 16 chains
     - shift, 40 ns

The read figures come from the sign-off folder of 19c1043 (``make check_em``), and the others from ``make
power_mbist``, ``make power_program`` and ``make power_shift`` on the same layout. For the read element
the table also gives the figure at its own power, which is the 1.25 times figure over 1.25.

.. list-table::
   :header-rows: 1

   * - figure
     - read at 1.25 times
     - read
     - MBIST
     - program
     - scan shift

   * - power
     - 80.5 mW
     - 64.38 mW
     - 61.13 mW
     - 29.81 mW
     - 25.55 mW

   * - of which SRAMs
     -
     - 1.55 mW
     - 37.60 mW
     - 1.48 mW
     - 1.77 mW

   * - worst drop, VDD
     - 0.54%
     - 0.43%
     - 0.27%
     - 0.20%
     - 0.14%

   * - worst drop, VSS
     - 0.58%
     - 0.47%
     - 0.32%
     - 0.21%
     - 0.14%

   * - Metal1, worst share of the derated limit
     - 57.9%
     - 46.3%
     - 26.2%
     - 25.4%
     - 11.5%

   * - Metal5
     - 46.8%
     - 37.4%
     - 34.3%
     - 14.0%
     - 13.2%

   * - TopMetal1
     - 9.0%
     - 7.2%
     - 6.6%
     - 3.3%
     - 2.7%

   * - Via1 to Via4, rail stacks
     - 22.9%
     - 18.3%
     - 10.0%
     - 7.7%
     - 4.9%

   * - Via4 onto SRAM pins
     - 4.8%
     - 3.8%
     - 4.3%
     - 1.9%
     - 1.5%

   * - TopVia1, strap crossings
     - 16.5%
     - 13.2%
     - 18.7%
     - 7.0%
     - 5.9%

   * - TopVia1, SRAM grids
     - 6.8%
     - 5.4%
     - 9.1%
     - 2.9%
     - 2.4%

   * - SRAM supply pins, largest current
     - 1.535 mA
     - 1.228 mA
     - 1.289 mA
     - 0.624 mA
     - 0.500 mA

Each share is the larger of the two rails. MBIST draws 5% less than the read element in all, but it moves
the current north. The SRAMs draw 37.6 mW. The worst Metal1 rails and the worst VSS Metal5 strap move to
the ends of the channel between the two program stores, below the north 2 tap, and both worst drops to
the middle of that channel. The north 1 and north 3 taps over the two logger columns carry the most. The
TopVia1 arrays at north 2 (18.7% and 9.1%) and the SRAM pins on VDD (0.747 mA) exceed even the read
element's figures at 1.25 times, and so do the north 3 tap currents:

.. list-table::
   :header-rows: 1

   * - tap
     - VDD mA, MBIST
     - VDD mA, read at 1.25 times
     - VSS mA, MBIST
     - VSS mA, read at 1.25 times
   * - north 1
     - 11.26
     - 13.90
     - 11.92
     - 14.83
   * - north 2
     - 8.99
     - 10.13
     - 7.47
     - 8.84
   * - north 3
     - 11.96
     - 11.30
     - 11.77
     - 11.02
   * - south 1
     - 8.92
     - 15.78
     - 9.15
     - 15.96
   * - south 2
     - 9.81
     - 15.94
     - 10.64
     - 16.41

So the read element at 1.25 times sets the largest current of every tap but north 3, and MBIST sets that
of north 3. The chip should size the north 3 feed for 12.0 mA, which is still 3 TopVia2 cuts and 1.78 um
of TopMetal2 by the rule above. The program element and scan shift draw at most 5.93 mA and 4.87 mA at any
tap. The program element draws less than half of the read element's power, since it issues program
commands and compares nothing.

Scan shift draws 25.5 mW. Its 40 ns clock holds that far below the read element's power, although a
shift cycle takes 1.02 nJ against 0.56 nJ for a read cycle. The SRAMs draw only 1.77 mW of it. The
macros' enables, functional and BIST, are held low while ``test_mode`` is high, so shift never accesses
them, and that power comes from their clocks and from the random values that the scan flops put on their
other pins. The run needs ``+period_ns=40``, since the sign-off command requires the workload to run the
mode's clock at its signed-off period. It then runs ``aclk`` at 80 ns outside the shift, which the
command notes and accepts as slower. The figures hold for random shift data, as the testbench drives it,
and a pattern that toggles more would draw more.

No figure of the other three activities exceeds a target at its own power (2% drop, 70% of the derated
limit), so none is a miss.

Corners
-------

The read element was also run at the slow and fast corners, with the same activity and the same
1.25 factor. The activity comes from one run without cell delays, so only the libraries' energies and
the supply change between the columns. The slow column comes from ``make power_read
POWER_CORNER=slow_1p08V_125C`` and the fast one from ``make power_read POWER_CORNER=fast_1p32V_m40C``, both
on the same layout. The typical column is the sign-off folder of 19c1043.

.. list-table::
   :header-rows: 1

   * - figure
     - slow (1.08 V, 125 C)
     - typical (1.20 V, 25 C)
     - fast (1.32 V, -40 C)
   * - power
     - 53.87 mW
     - 64.38 mW
     - 78.24 mW
   * - internal, switching, leakage
     - 40.28, 13.54, 0.05 mW
     - 48.42, 15.95, 0.01 mW
     - 59.75, 18.47, 0.03 mW
   * - of which clock network
     - 14.93 mW
     - 18.53 mW
     - 22.80 mW
   * - of which SRAMs
     - 1.50 mW
     - 1.55 mW
     - 2.10 mW
   * - current of the larger rail at 1.25 times
     - 62.36 mA
     - 67.06 mA
     - 74.10 mA
   * - worst drop at 1.25 times, VDD and VSS
     - 0.56% and 0.62%
     - 0.54% and 0.58%
     - 0.54% and 0.58%
   * - worst share of the derated limit at 1.25 times
     - 55.4% (Metal1, VDD)
     - 57.9% (Metal1, VDD)
     - 63.4% (Metal1, VDD)
   * - largest tap current at 1.25 times
     - 15.30 mA (south 2, VSS)
     - 16.41 mA (south 2, VSS)
     - 18.09 mA (south 2, VSS)

The fast corner draws the most current, 10% more than the typical one, and its worst Metal1 rail is at
63.4%. That is the closest that any figure of the block comes to its target, and it is still within 70%.
At 1.25 times its south taps need 5 TopVia2 cuts and 2.69 um of TopMetal2 rather than 4 cuts and 2.44 um.
The slow corner draws the least but has the largest drop in percent (0.62% on VSS), because its drop,
though smaller in mV, is taken of a lower supply. Every figure at every corner is within its target, and
the worst rails, straps, vias and cells are the same at all three corners. MBIST, the program element and
scan shift were run at the typical corner only.

Regenerating
------------

After a new layout and ``make signoff``, these commands give every figure and picture here:

- ``make check_em`` prints the electromigration tables, the tap currents and the drop from
  ``build/signoff/fbist``. It fails on a wire or via over 70% of the derated limit, and it cannot run when
  a resistor lies on no wire, via, macro or cell pin, or when the taps do not carry the power over the
  supply within 1%.
- ``make ir_map RUN="make signoff on COMMIT"`` redraws ``doc/ir_drop.png`` and ``doc/em_density.png`` from
  the same folder, with the run named in the caption.
- ``make power_modes`` reruns the four activities on the final DEF (about 4 minutes each). It first checks
  that ``signoff/fbist_activity.toml`` still repeats ``signoff/fbist.toml`` but for its workload.
- ``make power_read POWER_CORNER=slow_1p08V_125C`` (or ``fast_1p32V_m40C``) runs the read element at
  another corner into ``build/power_read_CORNER``.
- ``make power_split`` splits the read element's power at each corner into hold cells, clock network,
  SRAMs and the rest (section Release 1.2). It reads the sign-off folder at typical and the two
  ``power_read`` folders at slow and fast, and fails unless it repeats sign-off's figures within 0.1%.

The power by region, the drop by region and the counts and places of rail segments in the section Hot
spots are read from the same sign-off folder, from its per-instance power, cell-pin voltages and the
resistor currents that ``check_em`` judges, placed by the final DEF. No make target writes them.

``tests/cases/em_bad.py`` writes a copy of an ir folder with every current doubled, or with a broken row.
On release 1.0's folder (ceadf39), ``check_em`` failed the first on Metal1 and Metal5 (98% and 90% of the
derated limit), refused it with the power of the original run because the taps then carry twice that
current, and could not read the second. It has not been repeated on release 1.2's folder.

Sign-off's power and the router's
---------------------------------

The router's own power analysis of the same activity comes out about a fifth lower than sign-off's (48.43
mW against 61.71 mW at the typical corner on release 1.0's layout), and the whole difference lies in the
internal power of the flops. We traced it on the scan flop ``sg13g2_sdfrbpq_1`` (6,998 instances) with the
workload activity at the typical corner, running both analyses on the same layout, each once with
sign-off's per-pin activity and once with the hand-off's clocks and SAIF. Both give every flop pin the
same density and duty (``CLK`` 1.707e8 transitions a second on average, ``D`` and ``Q`` 2.55e7, ``SCE``
quiet, ``RESET_B`` high) and the same slews and loads within a few ps, so the activity, the SAIF and the
clock definitions play no part. The figure follows the tool, not the activity. The figures in this section
are release 1.0's. ``make power_trace`` repeats the sign-off reading and the router's reading on the
current layout, each checked against the calculation by hand: on release 1.2's layout it gave 34.72 mW
against 21.93 mW for its 6,964 scan flops, with every instance within 0.05% of the hand calculation.

The analyses differ in how they read an ``internal_power`` group that has no ``when`` condition. Each pin of
``sg13g2_sdfrbpq_1`` has several conditioned groups and one such group, whose table repeats a conditioned
table of the same pin (``CLK``'s repeats ``!D*RESET_B*!SCE*!Q`` for the rise and ``D*RESET_B*!SCE*Q`` for the
fall), so we read it as the energy of the states that no condition names. The router counts it only for
the share of time that the conditions leave uncovered. Sign-off adds it on top of the conditioned groups.
In the functional mode that counts the clock pin's energy about twice (exactly twice on a flop whose ``D``
equals ``Q``), the ``D`` pin's 1.5 times and ``Q``'s about 1.33 times, since a third of it comes from the
table for ``SCE`` high, which is about twice the other.

.. list-table::
   :header-rows: 1

   * - ``sg13g2_sdfrbpq_1``, internal power at typical
     - sign-off's reading
     - the router's reading
   * - ``CLK``
     - 23.13 mW
     - 12.79 mW
   * - ``D``
     - 5.47 mW
     - 3.65 mW
   * - ``Q``
     - 2.55 mW
     - 1.91 mW
   * - ``SCD``
     - 3.59 mW
     - 3.59 mW
   * - all 6,998 flops
     - 34.74 mW
     - 21.94 mW

A calculation by hand from the Liberty tables, with each tool's activities, slews and loads, repeats each
tool's figure for every instance within 0.05%, under that tool's reading and no other. The scan flops of
both sizes and the plain flops hold 13.23 mW of the 13.28 mW difference. Slow and fast keep the same ratio
(0.790 and 0.785 against 0.785), though only the typical corner was traced. We found no statement in the
library or in the Liberty format's documentation that settles which reading is right, and ran no third
tool.

The chip budgets with sign-off's figures. They bound the flops' power from above, the IR drop and EM
results rest on them, and they are what sign-off reports. The router's figure is the better estimate of
what the workload draws, and the difference is an over-count of the analysis, not a margin of the design.

Release 1.2
-----------

Release 1.2 is a new layout of release 1.1's function on the same floorplan, outline and power grid, with
a new placement and clock tree. Its hold repair inserts 102 hold cells where release 1.1 had 2,358. The
read element draws 2.65 mW more at typical than on release 1.1's layout, and ``make power_split`` puts
the change in the clock network. The release 1.2 rows come from ``make power_split`` on the folders named
in the section Corners. The release 1.1 rows come from ``scripts/power_split.tcl``, given the same inputs,
on the folders of the clean release run of c1ce3d9 (its sign-off folder of the ECO's layout, and ``make
eco_power_read`` at slow and fast). Each corner repeats sign-off's own figures of its folder within 0.1%.

.. list-table::
   :header-rows: 1

   * - corner
     - release
     - power (mW)
     - hold cells
     - clock network
     - SRAMs
     - rest
   * - slow
     - 1.1
     - 51.770
     - 0.515
     - 12.523
     - 1.503
     - 37.229
   * - slow
     - 1.2
     - 53.868
     - 0.003
     - 14.933
     - 1.503
     - 37.429
   * - slow
     - change
     - +2.098
     - -0.512
     - +2.410
     - 0
     - +0.200
   * - typical
     - 1.1
     - 61.734
     - 0.644
     - 15.421
     - 1.550
     - 44.119
   * - typical
     - 1.2
     - 64.379
     - 0.004
     - 18.532
     - 1.550
     - 44.294
   * - typical
     - change
     - +2.645
     - -0.640
     - +3.111
     - 0
     - +0.174
   * - fast
     - 1.1
     - 74.904
     - 0.797
     - 18.784
     - 2.104
     - 53.219
   * - fast
     - 1.2
     - 78.243
     - 0.005
     - 22.795
     - 2.104
     - 53.340
   * - fast
     - change
     - +3.340
     - -0.793
     - +4.011
     - 0
     - +0.121

The clock network is sign-off's ``clock_power_mw`` (section Peak workload), 1,603 instances in release 1.2
against 1,746. The new tree has fewer buffers on the clock nets (1,437 against 1,580) but larger ones: 270
``sg13g2_buf_16`` and 559 ``sg13g2_buf_8`` against 133 and 233. It limits the register skew to 50 ps, and
the tree variants that used less power missed the skew targets (run record "Release 1.2: hold recovery",
``runs/15_hold_recovery.rst``, section Clock power). The hold cells that went saved 0.64 mW at typical,
which is a fifth of what the tree added. The SRAMs draw the same as before, since the activity is the
same.

Of the 2.65 mW, 1.7 mW is drawn in the lowest fifth of the block, and there the new placement matters more
than the total (section Hot spots). At 1.25 times, with the larger of the two rails:

.. list-table::
   :header-rows: 1

   * - corner
     - Metal1, 1.1
     - Metal1, 1.2
     - Metal5, 1.1
     - Metal5, 1.2
     - worst drop, 1.1
     - worst drop, 1.2
   * - slow
     - 47.7%
     - 55.4%
     - 42.1%
     - 43.7%
     - 0.61%
     - 0.62%
   * - typical
     - 49.1%
     - 57.9%
     - 45.0%
     - 46.8%
     - 0.58%
     - 0.58%
   * - fast
     - 53.8%
     - 63.4%
     - 49.4%
     - 51.5%
     - 0.57%
     - 0.58%

The worst Metal1 rail rose from 49.1% to 57.9% of the derated limit at typical, and it is still under the
70% target at every corner. It also moved, from the rail at the narrow strap west of the north 1 tap strap
to the rail at (1238.84, 52.92), at the narrow strap east of the north 2 tap strap, whose nearest tap is
south 2. The drop hardly changed, and it keeps more than 1.3% of the 2% for the chip.

Release 1.1
-----------

The files and make targets named in this section are those of commit c1ce3d9. They left the main line
when the change was carried into ``rtl/`` and ``tb/``, and the section stays as the record of that
release.

The stop-on-fail ECO of release 1.1 adds 49 cells near the register file and changes no part of the
grid, so its supply figures are release 1.0's within rounding. They come from the ECO's own sign-off
folder (``make eco_signoff SIGNOFF_FLAGS=--record`` on 841a912) and its own activity configuration,
``signoff/fbist_stop_on_fail_activity.toml`` (``make eco_power_*``), which name the ECO's DEF. The
workload is the read element with the option clear. Shares are the larger of the two rails.

.. list-table::
   :header-rows: 1

   * - activity, corner
     - power
     - worst drop
     - Metal1
     - Metal5
     - Via1 to Via4
     - TopVia1
     - TopMetal1
   * - read element, typical, 1.25 times
     - 61.73 mW
     - 0.58%
     - 49.1%
     - 45.0%
     - 22.5%
     - 15.8%
     - 8.6%
   * - read element, slow, 1.25 times
     - 51.77 mW
     - 0.61%
     - 47.7%
     - 42.1%
     - 21.4%
     - 14.6%
     - 8.0%
   * - read element, fast, 1.25 times
     - 74.90 mW
     - 0.57%
     - 53.8%
     - 49.4%
     - 23.9%
     - 17.5%
     - 9.4%
   * - MBIST, typical
     - 60.64 mW
     - 0.30%
     - 22.2%
     - 34.4%
     - 9.0%
     - 18.6%
     - 6.6%
   * - program element, typical
     - 28.77 mW
     - 0.21%
     - 19.3%
     - 13.5%
     - 6.2%
     - 6.8%
     - 3.2%
   * - scan shift, typical
     - 25.23 mW
     - 0.14%
     - 10.8%
     - 12.9%
     - 4.5%
     - 5.9%
     - 2.6%

Rows marked 1.25 times give the drop and the shares at 1.25 times the activity's power (the drop that
the sign-off command reports at the activity's own power, times 1.25); the other rows are at their own
power, as in the tables above. Every figure is within its target, and the worst places are
those of release 1.0.
``doc/stop_on_fail_ir_drop.png`` and ``doc/stop_on_fail_em_density.png`` are the drop map and density
picture of the ECO's layout (``make eco_ir_map``).

Release 1.3
-----------

Release 1.3 is a new layout of the same function (the register read rewritten, every cycle kept) on the
same floorplan and outline, built at 130 MHz and signed off at 115 and 130 MHz, with a new grid: 8 um
TopMetal1 straps (4 um beside a tap strap) and 3 um pairs in the lane band (``doc/floorplan.rst``,
section Sizing for 130 MHz). The 130 MHz grade runs the workload at 7.692 ns; sign-off's power of
``fbist-130`` is that activity at the typical corner, and ``make power_read POWER_GRADE=130`` gives it at
the other corners. ``make power_split`` (``POWER_GRADE=130`` for the 130 MHz folders) repeats sign-off's
figure of each folder to the last digit and splits it; the figures below are from the release layout
(final DEF MD5 ``a08e4a50b09e245f856848ef9ba7b6d2``), measured in the clean checkout of its candidate run
(``runs/20_release_1_3.rst``).

.. list-table::
   :header-rows: 1

   * - grade
     - corner
     - power (mW)
     - hold cells
     - clock network
     - SRAMs
     - rest
   * - 115 MHz
     - slow
     - 53.146
     - 0.022
     - 14.344
     - 1.503
     - 37.277
   * - 115 MHz
     - typical
     - 63.491
     - 0.028
     - 17.773
     - 1.550
     - 44.141
   * - 115 MHz
     - fast
     - 77.176
     - 0.035
     - 21.857
     - 2.104
     - 53.180
   * - 130 MHz
     - slow
     - 60.068
     - 0.025
     - 16.214
     - 1.697
     - 42.133
   * - 130 MHz
     - typical
     - 71.769
     - 0.031
     - 20.090
     - 1.752
     - 49.896
   * - 130 MHz
     - fast
     - 87.236
     - 0.040
     - 24.707
     - 2.377
     - 60.112

At 130 MHz the workload draws 71.77 mW at typical, 13.0% more than at 115 MHz (63.49 mW); the clock
network draws 20.09 mW of it (17.77 mW at 115 MHz; release 1.2's tree drew 18.5 mW of 64.4 mW at
115 MHz). The tree is leaner than release 1.2's (1,368 buffers of 30,500 um2 against 1,423 of 33,000 um2;
1,547 against 1,603 instances on the clock network as the split counts them, clock gates included), since
its leaves aim at a slower edge (``doc/flow.rst``). The
hold cells draw almost nothing (114 cells). MBIST over all 13 SRAMs draws 60.82 mW at 115 MHz and
68.75 mW at 130 MHz at typical (``make power_mbist``, at ``POWER_GRADE=130`` for the second). The
program element draws 29.41 mW at 115 MHz and 33.24 mW at 130 MHz, and scan shift, whose 40 ns clock is
the same at both grades, 25.32 mW (``make power_program``, ``make power_shift``, typical corner; release
1.2: 29.8 and 25.5 mW). Their worst drop is 0.25% (program, 130 MHz) and 0.13% (shift) at their own
power, their worst EM share 26.3% (Metal1, program at 130 MHz), and no tap carries more than 6.96 mA for
either.

Drop and electromigration at 130 MHz, at 1.25 times the workload's power (our EM check), worst share of
the derated limit:

.. list-table::
   :header-rows: 1

   * - layer
     - typical, VDD / VSS
     - fast, VDD / VSS
   * - Metal1
     - 53.4% / 46.3%
     - 58.7% / 50.7%
   * - Metal5
     - 49.0% / 49.9%
     - 54.0% / 55.0%
   * - Via1 to Via4 rail stacks
     - 18.1% / 18.0%
     - 19.4% / 19.8%
   * - TopVia1 strap crossings
     - 17.8% / 12.6%
     - 19.7% / 13.9%
   * - TopMetal1
     - 9.6% / 9.9%
     - 10.6% / 10.9%

Every power wire and via is within the 70% target at both corners. The block's own static drop at
130 MHz is 0.42% (VDD) and 0.46% (VSS) of the supply at typical (0.52% and 0.58% at 1.25 times), and at
the fast corner 0.42% and 0.46% of 1.32 V (0.52% and 0.58% at 1.25 times), within the 2%.

Release 1.6
-----------

Release 1.6 recovers clock power at the two causes that the clock census of release 1.5 showed
(``runs/26_clock_census.rst``): a tree 397 drivers over the fanout floor, with heavy cells among its
leaves, and 2,265 registers that hold through the workload on an ungated clock. The lowest two levels of
the tree are now planned (``doc/flow.rst``, Clock tree), and the read word of every SRAM port sits behind
a clock gate that its capture or the port reset opens. The census ranks gating candidates by the router's
reading, since sign-off's reading counts a held flop's clock-pin energy twice (section Sign-off's power
and the router's).

.. list-table::
   :header-rows: 1

   * - workload, typical, mW (sign-off's reading)
     - release 1.5
     - release 1.6
   * - clock network, 115 MHz
     - 17.86
     - 13.92
   * - workload, 115 MHz
     - 63.90
     - 58.07
   * - clock network, 130 MHz
     - 20.18
     - 15.73
   * - workload, 130 MHz
     - 72.23
     - 65.64
   * - MBIST, 115 / 130 MHz
     - 61.16 / 69.14
     - 60.93 / 68.87
   * - program, 115 / 130 MHz
     - 29.74 / 33.62
     - 27.59 / 31.18
   * - scan shift
     - 25.44
     - 24.70

The clock census before and after (``make clock_census``, workload, 115 MHz, typical; the full tables
are in ``runs/26_clock_census.rst`` and ``runs/28_release_1_6.rst``):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5
     - release 1.6
   * - drivers (buffers, gates)
     - 1,551 (1,385, 166)
     - 1,513 (1,254, 259)
   * - floor, surplus
     - 1,154, 397
     - 1,223, 290
   * - wide / default wire
     - 139 / 108 mm
     - 120 / 125 mm
   * - drivers with their nets, both readings
     - 17.86 mW
     - 13.92 mW
   * - clock pins, sign-off's / router's reading
     - 25.75 / 14.87 mW
     - 23.56 / 13.77 mW
   * - held registers on no gate (their clock pins, router's reading)
     - 2,265 (5.43 mW)
     - 1,851 (4.41 mW)

The tree's drivers are lighter than release 1.5's, most of its leaves ``buf_4`` where release 1.5 had
204 ``buf_8`` and 88 ``buf_16`` among its leaves, and its wide wire is shorter.

Most gates are shut in MBIST, so there what counts is the part of the tree that runs whatever the gates
do: the tree builder's buffers over the stage-2 drivers, the stage-2 buffers, and the clock pin of every
gate and gate copy. The first candidate copied a gate wherever its leaves spread over 250 um (153 copies,
332 gates), and MBIST drew 61.66 mW, 0.5 mW over release 1.5, with a clock network of 9.66 against
8.20 mW. A single gate that drives boosters at its shares stops everything below it (MBIST 60.47 mW) but
runs its drive nets across the die on the wide rule in every cycle of the workload (clock network 15.95
mW, over the bound). The release copies a gate only over 600 um (80 copies, 259 gates): MBIST 60.93 mW,
clock network 8.95 mW there, and 13.92 mW at the workload (``runs/27_release_1_6_tree.rst``).

Release 1.7, square derivative
------------------------------

The square derivative draws what the main layout draws, from the same netlist: its workload power
differs by less than 0.2%, and MBIST, program and scan shift draw up to 0.66 mW more. Its grid is drawn again for
the narrower, taller die (Floorplan and power grid, section Square outline). Its TopMetal1 covers 54% of
the width against 41%, so its straps, 400 um longer, drop less than the main layout's.

.. list-table::
   :header-rows: 1

   * - typical unless named, mW (sign-off's reading)
     - release 1.6, main layout
     - release 1.7, square
   * - workload, 115 MHz: slow / typical / fast
     - 48.80 / 58.07 / 70.51
     - 48.70 / 58.05 / 70.60
   * - workload, 130 MHz: slow / typical / fast
     - 55.16 / 65.64 / 79.70
     - 55.04 / 65.61 / 79.80
   * - clock network, 115 / 130 MHz
     - 13.92 / 15.73
     - 14.59 / 16.49
   * - MBIST, 115 / 130 MHz
     - 60.93 / 68.87
     - 61.51 / 69.53
   * - program, 115 / 130 MHz
     - 27.59 / 31.18
     - 28.07 / 31.73
   * - scan shift
     - 24.70
     - 24.89

The block's own drop must leave the chip its 1.4% of the supply up to the taps at 1.25 times the 130 MHz
workload, so it is held to 0.6% there, 0.48% at the workload's own power (``make check_ir_share``).

.. list-table::
   :header-rows: 1

   * - static drop, worst rail
     - release 1.6, main layout
     - release 1.7, square
   * - 115 MHz workload, typical (sign-off)
     - 0.37%
     - 0.32%
   * - 130 MHz workload, typical (sign-off), and at 1.25 times it
     - 0.42%, 0.53%
     - 0.36%, 0.45%
   * - 130 MHz workload, fast, 1.25 times (our EM check)
     - 0.529%
     - 0.451%

Electromigration at 1.25 times the 130 MHz workload, our check, share of the derated limit:

.. list-table::
   :header-rows: 1

   * - layer, worst rail
     - release 1.6, typical / fast
     - release 1.7, typical / fast
   * - Metal1
     - 54.2% / 56.8%
     - 60.7% / 66.4%
   * - Metal5
     - 45.7% / 50.3%
     - 49.7% / 54.8%
   * - TopMetal1
     - 9.1% / 10.0%
     - 9.1% / 10.1%

The worst Metal1 figure lies in the lane band at (1087, 72) um, 58 um west of the south tap at 1144.8 um,
where a rail runs 31.8 um between via stacks of its net between two pairs of the regular pattern,
against 25 um in the main layout's band. The clock network draws 0.67 mW more than the main layout's at
115 MHz (0.76 mW at 130 MHz), within the release's bound of 15.8 mW and its aim of 15.0 mW: the tree is
deeper, with the clock pin 1,800 um from the lane band. The figures come from the clean checkout's
sign-off of 5f68946, ``make power_split`` there at both grades, and the power runs on the same layout
(final DEF MD5 ``4f302dea73920c1c8cd3e47cc6bea7d0``). The tap currents and the TopVia2 and TopMetal2 that each tap needs are in the
integration notes (section Square derivative).

Release 1.8
-----------

Release 1.8 lays both outlines out again from the repaired RTL, with the grids, taps and supply pins of
release 1.7. Its netlist has 25,484 cells against 25,896, and the main layout's clock network draws
1.29 mW more at 115 MHz, within the bound of 15.8 mW but over the aim of 15.0 mW. The figures come from
the clean checkout's sign-offs of bf4b530, ``make power_split`` there, and the power runs on the same
layouts (final DEF MD5 ``c8f174ebc36fd65135f4e8a672d123b3`` for the main layout and ``36226d4c63c58f5bb1aea1c9c083a75c`` for
the square).

.. list-table::
   :header-rows: 1

   * - typical unless named (sign-off's reading)
     - main layout
     - square
   * - workload, 115 MHz: slow / typical / fast (mW)
     - 50.03 / 59.56 / 72.32
     - 49.25 / 58.73 / 71.45
   * - workload, 130 MHz: slow / typical / fast (mW)
     - 56.55 / 67.33 / 81.75
     - 55.66 / 66.39 / 80.76
   * - clock network, 115 / 130 MHz (mW)
     - 15.21 / 17.19
     - 15.21 / 17.19
   * - MBIST, program at 115 / 130 MHz, scan shift (mW)
     - 61.82 / 69.88, 28.56 / 32.28, 25.21
     - 62.17 / 70.28, 28.70 / 32.44, 25.10
   * - static drop, 115 MHz; 130 MHz; 1.25 times 130 MHz
     - 0.40%; 0.45%; 0.56%
     - 0.33%; 0.37%; 0.46%
   * - EM at 1.25 times 130 MHz, typical / fast: Metal1, Metal5, TopMetal1
     - 48.6% / 53.3%, 46.9% / 51.7%, 9.2% / 10.2%
     - 62.7% / 68.8%, 50.1% / 55.3%, 9.2% / 10.2%

The drop stays within the block's share of 0.6% at 1.25 times the 130 MHz workload (``make
check_ir_share``: 0.450% at its own power within 0.48% on the main layout, 0.369% on the square).

Release 1.9
-----------

Release 1.9 lays both outlines out again with new spare places and a buffer behind every clock gate that
feeds three or more leaves (77 on the main layout), with release 1.8's RTL, grids, taps and supply pins.
The buffers run only while their gates are open. The main layout's figures come from the clean
checkout's sign-off of 48c870b, ``make power_split`` there, and the power runs on the same layout (final
DEF MD5 ``5f9c49747171cf198a321c3c0f823dd0``); the square's whole sign-off has not yet run, so its
figures stay release 1.8's above.

.. list-table::
   :header-rows: 1

   * - typical unless named (sign-off's reading)
     - main layout
     - release 1.8
   * - workload, 115 MHz: slow / typical / fast (mW)
     - 49.83 / 59.33 / 71.97
     - 50.03 / 59.56 / 72.32
   * - workload, 130 MHz: slow / typical / fast (mW)
     - 56.32 / 67.07 / 81.35
     - 56.55 / 67.33 / 81.75
   * - clock network, 115 / 130 MHz (mW)
     - 15.13 / 17.11
     - 15.21 / 17.19
   * - split at 115 MHz: hold / clock / SRAM / spares / rest (mW)
     - 0.015 / 15.132 / 1.550 / 0.267 / 42.369
     -
   * - MBIST, program at 115 / 130 MHz, scan shift (mW)
     - 61.24 / 69.22, 28.04 / 31.70, 25.19
     - 61.82 / 69.88, 28.56 / 32.28, 25.21
   * - static drop, 115 MHz; 130 MHz; 1.25 times 130 MHz
     - 0.36%; 0.41%; 0.51%
     - 0.40%; 0.45%; 0.56%
   * - EM at 1.25 times 130 MHz, typical / fast: Metal1, Metal5, TopMetal1
     - 53.0% / 58.2%, 46.8% / 51.5%, 9.2% / 10.1%
     - 48.6% / 53.3%, 46.9% / 51.7%, 9.2% / 10.2%

The clock network stays 0.13 mW over the aim of 15.0 mW at 115 MHz, within the bound of 15.8 mW. The
drop stays within the block's share of 0.6% at 1.25 times the 130 MHz workload (``make check_ir_share``:
0.410% at its own power within 0.48%).

Release 1.10
------------

Release 1.10 clocks the flop of the AXI slave's reset notice on the falling edge of ``clk``, which adds
that flop's clock inverter to the netlist, and lays the main layout out again with release 1.9's grid,
taps and supply pins (``runs/32_release_1_10.rst``). Its figures come from the clean checkout's
sign-off of cebf42e, ``make power_split`` at both grades there, and the power runs of every activity on
the same layout (final DEF MD5 ``63721462e45610da5a83f3bde02f4992``), which ran in the working build
and were copied into the clean checkout.

.. list-table::
   :header-rows: 1

   * - typical unless named (sign-off's reading)
     - main layout
     - release 1.9
   * - workload, 115 MHz: slow / typical / fast (mW)
     - 49.18 / 58.54 / 71.02
     - 49.83 / 59.33 / 71.97
   * - workload, 130 MHz: slow / typical / fast (mW)
     - 55.58 / 66.17 / 80.28
     - 56.32 / 67.07 / 81.35
   * - clock network, 115 / 130 MHz (mW)
     - 14.40 / 16.28
     - 15.13 / 17.11
   * - split at 115 MHz: hold / clock / SRAM / spares / rest (mW)
     - 0.009 / 14.399 / 1.550 / 0.272 / 42.309
     - 0.015 / 15.132 / 1.550 / 0.267 / 42.369
   * - MBIST, program at 115 / 130 MHz, scan shift (mW)
     - 60.74 / 68.66, 27.54 / 31.13, 24.93
     - 61.24 / 69.22, 28.04 / 31.70, 25.19
   * - static drop, 115 MHz; 130 MHz; 1.25 times 130 MHz
     - 0.36%; 0.40%; 0.50%
     - 0.36%; 0.41%; 0.51%
   * - EM at 1.25 times 130 MHz, typical / fast: Metal1, Metal5, TopMetal1
     - 59.4% / 64.5%, 46.5% / 51.1%, 9.0% / 10.0%
     - 53.0% / 58.2%, 46.8% / 51.5%, 9.2% / 10.1%

The clock network now meets the aim of 15.0 mW at 115 MHz (14.399 mW), and the split counts 1,584
instances on it against release 1.9's 1,668. Every aim of the split is met at both grades. Metal1
electromigration rose by 6.4 points at typical and 6.3 at fast, within the 70% target. The worst segment
is now a VSS rail at (693.6, 162.5) um, nearest the south 1 tap, where release 1.9's lay at (1374.3,
64.3) um beside south 2. The drop stays within the block's share of 0.6% at 1.25 times the 130 MHz
workload (``make check_ir_share``: 0.403% at its own power within 0.48%).

The square layout of release 1.10 has the square grid, taps and supply pins of release 1.7. Its figures
come from the clean checkout's sign-off of the square at dc52ddc, ``make power_split OUTLINE=square``
at both grades there, and the power runs of every activity on the same layout (final DEF MD5
``dedb14a30b8e9ac7efad7613fe75deb5``), which ran in the working build and were copied into the clean
checkout (``runs/32_release_1_10.rst``).

.. list-table::
   :header-rows: 1

   * - typical unless named (sign-off's reading)
     - square, release 1.10
     - square, release 1.8
   * - workload, 115 MHz: slow / typical / fast (mW)
     - 48.79 / 58.16 / 70.66
     - 49.25 / 58.73 / 71.45
   * - workload, 130 MHz: slow / typical / fast (mW)
     - 55.14 / 65.74 / 79.87
     - 55.66 / 66.39 / 80.76
   * - clock network, 115 / 130 MHz (mW)
     - 14.69 / 16.61
     - 15.21 / 17.19
   * - split at 115 MHz: hold / clock / SRAM / spares / rest (mW)
     - 0.015 / 14.693 / 1.550 / 0.256 / 41.642
     -
   * - MBIST, program at 115 / 130 MHz, scan shift (mW)
     - 61.34 / 69.34, 27.85 / 31.49, 25.03
     - 62.17 / 70.28, 28.70 / 32.44, 25.10
   * - static drop, 115 MHz; 130 MHz; 1.25 times 130 MHz
     - 0.33%; 0.37%; 0.46%
     - 0.33%; 0.37%; 0.46%
   * - EM at 1.25 times 130 MHz, typical / fast: Metal1, Metal5, TopMetal1
     - 58.9% / 64.5%, 49.5% / 54.5%, 9.1% / 10.0%
     - 62.7% / 68.8%, 50.1% / 55.3%, 9.2% / 10.2%

The square's clock network meets the aim of 15.0 mW at 115 MHz (14.693 mW), where release 1.8's
missed it, and every aim of the split is met at both grades. It draws 0.29 mW more than the main
layout's (14.399 mW), with 1,659 instances on it against 1,584: the tree is deeper, and the ECO round
puts a buffer before the clock pins of eight lane gates (design review row 118). The drop
stays within the block's share of 0.6% at 1.25 times the 130 MHz workload (``make check_ir_share``:
0.371% at its own power within 0.48%).
