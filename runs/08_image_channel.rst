Clock trunks through the middle image gap
========================================

After 8481e21 our clock check still failed on two ``clk`` trunk nets behind lane clock gates,
``clknet_0__00912_`` and ``clknet_0__00920_``, with 69.2 and 36.2 um of default-width wire. We read their
routes from the final database first. Both drivers (``sg13g2_buf_16`` at 679, 287 and 731, 284 um) sit in
the source strip under ``u_image_lo``, and both nets run east to the gap between the image stores, then
north inside it on Metal4. The narrow pieces all lie in that gap, at x 930 to 938 um and y 367 to 450 um:

.. code-block:: text

   SEG Metal4 w=0.20 len=49.1 from 930.08,401.10 to 930.08,450.24    clknet_0__00912_
   SEG Metal4 w=0.20 len=12.2 from 937.97,388.92 to 937.97,401.10    clknet_0__00912_
   SEG Metal4 w=0.20 len=31.1 from 936.30,367.92 to 936.30,399.00    clknet_0__00920_

``clknet_0__00912_`` feeds a leaf buffer north of ``u_image_lo`` (709, 529 um), and Metal4 is closed over
the macro, so the trunk has to cross the image row in a gap. ``clknet_0__00920_`` feeds two leaf buffers
inside the gap itself.

The global route of the same layout put its tightest area, (921.6, 475.2) to (950.4, 504.0) um at 135% of
what detailed routing can fill, in that gap too. We summed the overflow of its congestion report by region:
of 5,907 tracks over capacity, 5,076 lie in the middle gap (x 850 to 1100 um, y 270 to 560 um), 999 in the
40 um gap between ``u_code`` and the east logger column, and none in the two outer image gaps. Global
routing had ended with 27 gcell edges short of tracks, and the report places nearly all of its overflow in
the middle gap, so those edges and the two tapered trunks have one cause. The wide rule, at double width and
double spacing, needs more than one track, and the router gave it up where the gap was full.

The three image gaps were equal (117 um each), while the centre's logic reaches the source strip and the
lanes almost only through the middle one. The floorplan now keeps the outer gaps at two halos and a 30 um
channel (60 um) and gives the middle gap the rest, 230.72 um. Nothing else changed. This is the third
attempt at the trunk rule, and unlike the first two (the layer range by name, the port buffers under their
pins) it changes what the router has room for rather than what it is told.

.. list-table::
   :header-rows: 1

   * - figure
     - 8481e21
     - b854118 (trial)
   * - global route, edges short of tracks
     - 27
     - 0
   * - global route, tracks over adjusted capacity
     - 7,082 on 1,739 edges
     - 1,722 on 768 edges
   * - tightest area
     - middle gap, 135%
     - between ``u_code`` and the east column, 125%
   * - overflow in the middle gap, tracks
     - 5,076
     - 360
   * - router violations after the ECO
     - 0
     - 0
   * - trunk nets with default-width runs (clk, aclk)
     - 2, 0
     - 0, 0
   * - aclk - clk insertion, slow / fast
     - +33 / +31 ps
     - -4 / +23 ps
   * - sign-off setup slack, func, slow
     - +1.200 ns
     - +1.350 ns
   * - sign-off hold slack, fast
     - +0.054 ns
     - +0.054 ns
   * - IR drop, workload
     - 0.44% (5.29 mV) at 62.4 mW
     - 0.45% (5.37 mV) at 62.0 mW

The trial figures come from ``make BUILD=build/exp_fp2`` through ``finish`` on b854118, our clock check,
and a sign-off run of the layout groups only (placement, macros, grid, routing, antenna, power, ir,
corners, parasitics, slack, clocks, electrical: all passed). DRC, LVS and the function checks were not
run on the trial. The 40 um gap east of ``u_code`` is now the tightest place; it holds no trunk with a
narrow run, and we left it as it is.
