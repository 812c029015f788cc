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

Unless a table says otherwise, every figure below comes from the sign-off folder of ``make signoff`` on
commit 8481e21, read by ``make check_em``. The pictures come from ``make ir_map`` on the same folder.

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
     - 62.37 mW (internal 46.59, switching 15.77, leakage 0.01)
   * - of which clock network
     - 15.96 mW
   * - of which SRAMs
     - 1.55 mW
   * - current per rail
     - 51.98 mA at the workload, 64.97 mA at 1.25 times

The cells in the lowest fifth of the block's height, the lane band and the source strip, draw 36.4 mW of
the 62.4 mW (58%). The lanes and the background generator alone draw 26.4 mW. The SRAMs are nearly idle
during a read element, since only the program stores are read and no fail is logged.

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
     - 0.280 mA/um
     - 0.60 mA/um
     - 46.6%
     - rail at y = 37.80, x = 519.9, at the stack of the strap east of the tap strap
     - south 1
   * - Via1 to Via4, rail stacks
     - 0.057 mA a cut
     - 0.24 mA a cut
     - 23.7%
     - (462.40, 15.12), under the tap strap
     - south 1
   * - Via4 onto SRAM pins
     - 0.010 mA a cut
     - 0.24 mA a cut
     - 4.3%
     - (379.52, 1421.02), ``g_bank[0].u_log``
     - north 1
   * - Metal5 strap
     - 0.544 mA/um
     - 1.20 mA/um
     - 45.4%
     - y = 13.2, x = 438.6 to 453.2, between the tap strap and its west neighbour
     - south 1
   * - TopVia1, rail stacks
     - 0.057 mA a cut
     - 0.84 mA a cut
     - 6.8%
     - (462.40, 15.12)
     - south 1
   * - TopVia1, strap crossings
     - 0.134 mA a cut
     - 0.84 mA a cut
     - 16.0%
     - (1241.76, 1487.43), 4 cuts
     - north 2
   * - TopVia1, SRAM grids
     - 0.056 mA a cut
     - 0.84 mA a cut
     - 6.7%
     - (1243.88, 1428.10), ``u_prog_even``
     - north 2
   * - TopMetal1 strap
     - 0.667 mA/um
     - 9.0 mA/um
     - 7.4%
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
     - 0.269 mA/um
     - 0.60 mA/um
     - 44.8%
     - rail at y = 56.70, x = 1282 to 1289, entering the stack of the strap at x = 1290.9
     - south 2
   * - Via1 to Via4, rail stacks
     - 0.048 mA a cut
     - 0.24 mA a cut
     - 20.2%
     - (502.40, 11.34), under the tap strap
     - south 1
   * - Via4 onto SRAM pins
     - 0.011 mA a cut
     - 0.24 mA a cut
     - 4.6%
     - (430.51, 1436.02), ``g_bank[0].u_log``
     - north 1
   * - Metal5 strap
     - 0.534 mA/um
     - 1.20 mA/um
     - 44.5%
     - y = 31.7, x = 510.8 to 526.7, between the tap strap and its east neighbour
     - south 1
   * - TopVia1, rail stacks
     - 0.048 mA a cut
     - 0.84 mA a cut
     - 5.8%
     - (502.40, 11.34)
     - south 1
   * - TopVia1, strap crossings
     - 0.096 mA a cut
     - 0.84 mA a cut
     - 11.4%
     - (1492.00, 32.13), 8 cuts, east of the tap strap (the same at south 1)
     - south 2
   * - TopVia1, SRAM grids
     - 0.025 mA a cut
     - 0.84 mA a cut
     - 2.9%
     - (422.24, 1436.02), ``g_bank[0].u_log``
     - north 1
   * - TopMetal1 strap
     - 0.783 mA/um
     - 9.0 mA/um
     - 8.7%
     - tap strap at its tap
     - south 2

Every wire and via is within the target. The worst share is 46.6%, so the block can take 1.50 times the
peak workload's current at 1.25 times before a Metal1 rail reaches 70%. Metal2 to Metal4 carry no grid
wire of their own.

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
     - 5.10 mV (0.43%)
     - 6.38 mV (0.53%)
     - 24 mV (2%)
     - ``_34250_`` (nand2) at (1621.92, 14.63), first row of the lane band, 190 um east of south 2
   * - VSS
     - 5.29 mV (0.44%)
     - 6.61 mV (0.55%)
     - 24 mV (2%)
     - ``_33331_`` (and2) at (982.70, 64.49), lane band, midway between south 1 and south 2

.. image:: ir_drop.png
   :width: 100%

The map gives the largest drop of any cell pin in each 4 um square, on a scale up to the worse rail's
worst, with the worst cell framed. Note that the taps are ideal sources here, so whatever the chip's
TopMetal2 drops on the way to them adds to these figures. The block uses 0.55% of the 2% at 1.25 times,
which leaves about 1.45% for the chip's straps.

Hot spots
---------

Both the current density and the drop peak in the lane band along the south edge, because that is where
the current is drawn: 58% of the block's power in the lowest fifth of its height, while the SRAMs above
draw almost nothing during a read element.

The Metal1 rails are worst where a rail enters the via stack of a strap. Each stack feeds half a strap
pitch of rail on either side, about 20 um, so a rail's current is set by the density of the cells that it
serves and by the strap pitch, not by the distance to a tap. The worst VDD rail is at the stack of the
narrow strap just east of the south 1 tap strap, and the worst VSS rail at a stack between the two south
taps. Of the rail segments over 30% of the derated limit, 178 of 180 on VDD and all 238 on VSS lie in
the lowest 300 um.

The Metal5 hot spots are few and local: the lowest Metal5 strap of each net at each south tap, over the
15 um between the 20 um tap strap and the next narrow strap of the same net. That short piece carries
the tap's current sideways into the neighbouring strap, which serves the lane band. Two segments per rail
are over 40%, and the next ones, one strap higher, are at 34%. The rail stacks under the south tap
straps come next (24% and 20%). They have only two cuts, since the rail is 0.44 um wide, and the rows
right under a tap draw straight from them.

The drop follows the same pattern. The VSS drop is largest midway between the two south taps, the point
of the lane band farthest from both.

If a later derivative needs more margin, the first limit is the Metal1 rail in the lane band, which would
reach 70% at 1.50 times the judged current (1.25 times the workload's). The Metal5 piece beside the south
taps follows at 1.54 times.
No single change moves both, and we would make these two together:

- A second TopMetal1 pair between every two pairs over the lane band. Each stack then serves half as much
  rail, so the rail and stack currents halve. It costs Metal2 to Metal4 tracks at every rail crossing, in
  the band that carries the four read buses, so it should only cover the lowest 300 um.
- A second 2.6 um Metal5 piece of the same net one row above the lowest strap, from each south tap strap
  to its neighbours, which halves the current in that piece. Widening the strap itself does not work,
  because a Metal5 strap wider than the gap between two rails blocks their via stacks.

By the same scaling, the limit would then be the Metal5 strap one pitch higher, at 34%, and the block
could take about 2.0 times the judged current instead of 1.5. These are estimates that we have not run.
The drop has far more room (0.55% of 2%), so neither change is needed for it.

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
     - 10.68
     - 13.35
     - 422.24, 1498.22
     - 11.53
     - 14.41
     - 4
     - 2.14
   * - north 2
     - 1186.72, 1498.22
     - 7.68
     - 9.60
     - 1226.72, 1498.22
     - 6.68
     - 8.35
     - 3
     - 1.43
   * - north 3
     - 1990.72, 1498.22
     - 8.97
     - 11.21
     - 2030.72, 1498.22
     - 8.67
     - 10.83
     - 3
     - 1.67
   * - south 1
     - 462.40, 10.00
     - 12.35
     - 15.44
     - 502.40, 10.00
     - 12.43
     - 15.53
     - 4
     - 2.31
   * - south 2
     - 1427.68, 10.00
     - 12.30
     - 15.37
     - 1467.68, 10.00
     - 12.67
     - 15.83
     - 4
     - 2.36
   * - all five
     -
     - 51.97
     - 64.97
     -
     - 51.97
     - 64.97
     -
     -

Each tap pin is 20 x 20 um, with room for far more TopVia2 cuts than these. The south taps carry the lane
band and take 47% to 48% of the current during a read element.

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
     - 16,245
     - 0.112 mA
   * - VDD
     - SRAM supply pins, Metal4
     - 5,584
     - 0.658 mA
   * - VSS
     - cell supply pins, Metal1
     - 16,658
     - 0.117 mA
   * - VSS
     - SRAM supply pins, Metal4
     - 4,832
     - 1.486 mA

For scale, 0.117 mA on a 0.44 um cell rail would be 0.27 mA/um (44% of the Metal1 derated limit), and
1.486 mA on the narrowest SRAM pin, 2.81 um, would be 0.53 mA/um (44% of the Metal4 derated limit).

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
     - ``+test=scan_shift +sram_shift +period_ns=40``, 3,000 shift cycles of random data into all 16 chains
     - shift, 40 ns

The figures come from ``make power_read``, ``make power_mbist``, ``make power_program`` and ``make
power_shift`` on the layout of 8481e21, with the testbench that prints the windows of the other three.
For the read element the table also gives the figure at its own power, which is the 1.25 times figure
over 1.25.

.. list-table::
   :header-rows: 1

   * - figure
     - read at 1.25 times
     - read
     - MBIST
     - program
     - scan shift

   * - power
     - 78.0 mW
     - 62.37 mW
     - 61.14 mW
     - 29.40 mW
     - 38.74 mW

   * - of which SRAMs
     -
     - 1.55 mW
     - 37.60 mW
     - 1.48 mW
     - 15.02 mW

   * - worst drop, VDD
     - 0.53%
     - 0.43%
     - 0.26%
     - 0.19%
     - 0.17%

   * - worst drop, VSS
     - 0.55%
     - 0.44%
     - 0.31%
     - 0.17%
     - 0.17%

   * - Metal1, worst share of the derated limit
     - 46.6%
     - 37.3%
     - 27.5%
     - 24.4%
     - 14.3%

   * - Metal5
     - 45.4%
     - 36.3%
     - 34.7%
     - 14.0%
     - 17.7%

   * - TopMetal1
     - 8.7%
     - 7.0%
     - 6.7%
     - 3.2%
     - 4.4%

   * - Via1 to Via4, rail stacks
     - 23.7%
     - 19.0%
     - 10.2%
     - 7.6%
     - 6.0%

   * - Via4 onto SRAM pins
     - 4.6%
     - 3.7%
     - 4.4%
     - 1.9%
     - 2.7%

   * - TopVia1, strap crossings
     - 16.0%
     - 12.8%
     - 18.6%
     - 6.9%
     - 9.1%

   * - TopVia1, SRAM grids
     - 6.7%
     - 5.4%
     - 9.1%
     - 2.9%
     - 4.1%

   * - SRAM supply pins, largest current
     - 1.486 mA
     - 1.189 mA
     - 1.289 mA
     - 0.609 mA
     - 0.855 mA

Each share is the larger of the two rails. MBIST draws 2% less than the read element in all, but it moves
the current north: the SRAMs draw 37.6 mW, the worst rails, straps and drop move to the program stores
under the north 2 tap, and the north 3 tap over the east logger column carries the most. Its TopVia1
arrays at north 2 (18.6% and 9.1%) and the SRAM pins on VDD (0.752 mA) exceed even the read element's
figures at 1.25 times, and so do its north 3 tap currents:

.. list-table::
   :header-rows: 1

   * - tap
     - VDD mA, MBIST
     - VDD mA, read at 1.25 times
     - VSS mA, MBIST
     - VSS mA, read at 1.25 times
   * - north 1
     - 11.26
     - 13.35
     - 11.96
     - 14.41
   * - north 2
     - 8.86
     - 9.60
     - 7.35
     - 8.35
   * - north 3
     - 12.02
     - 11.21
     - 11.79
     - 10.83
   * - south 1
     - 9.09
     - 15.44
     - 9.21
     - 15.53
   * - south 2
     - 9.71
     - 15.37
     - 10.63
     - 15.83

So the chip should size the north 3 feed for 12.0 mA, which is still 3 TopVia2 cuts and 1.79 um of
TopMetal2 by the rule above. The program element draws less than half of the read element's power, since
it issues program commands and compares nothing.

Scan shift draws 38.7 mW. Its 40 ns clock holds that below the read element's power, although a shift
cycle takes 1.55 nJ against 0.54 nJ for a read cycle. The SRAMs draw 15.0 mW of it, because the wrappers' enable registers are scan flops and the random shift data drives the
macros' enables. Whether that is acceptable for the SRAMs is a question for their data sheet, and the
testbench's SRAM model only accepts it when the run names ``+sram_shift``, which turns off its rule on
``BIST_EN`` changing next to an access. The run needs ``+period_ns=40``, since the sign-off command
requires the workload to run the mode's clock at its signed-off period. It then runs ``aclk`` at 80 ns
outside the shift, which the command notes and accepts as slower. The figures hold for random shift data,
as the testbench drives it, and a pattern that toggles more would draw more.

No figure of the other three activities exceeds a target at its own power (2% drop, 70% of the derated
limit), so none is a miss.

Regenerating
------------

After a new layout and ``make signoff``, these commands give every figure and picture here:

- ``make check_em`` prints the electromigration tables, the tap currents and the drop from
  ``build/signoff/fbist``. It fails on a wire or via over 70% of the derated limit, and it cannot run when
  a resistor lies on no wire, via, macro or cell pin, or when the taps do not carry the power over the
  supply within 1%.
- ``make ir_map RUN="make signoff on COMMIT"`` redraws ``doc/ir_drop.png`` and ``doc/em_density.png`` from
  the same folder, with the run named in the caption.
- ``make power_modes`` reruns the four activities on the final DEF (about 7 minutes each). It first checks
  that ``signoff/fbist_activity.toml`` still repeats ``signoff/fbist.toml`` but for its workload.

``tests/cases/em_bad.py`` writes a copy of an ir folder with every current doubled, or with a broken row.
``check_em`` fails the first on Metal1 and Metal5 (93% and 91% of the derated limit), refuses it with the
power of the original run because the taps then carry twice that current, and cannot read the second.
