Integration notes
=================

fbist is delivered as a hard block: GDS, a LEF abstract, Liberty views at the slow, typical and fast
corners, the routed netlist, SPEF, and the constraints of both modes. This page lists what the chip must
provide and what it may rely on.

Clocks
------

``clk`` runs at 115 MHz and ``aclk`` at half that, divided from ``clk`` in the chip's clock unit so that
every ``aclk`` rising edge falls on a ``clk`` rising edge. The block times the two together. The chip must
keep the skew between the ``clk`` and ``aclk`` ports within 100 ps in either direction, at every corner,
because paths between the two domains inside the block rely on it. The block's constraints add these
100 ps to the setup and hold uncertainty between the clocks. In scan shift both ports run at 25 MHz.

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

Power
-----

The block's supply pins are TopMetal1 taps, five per rail: at 1/6, 1/2 and 5/6 of the width on the north
edge and at 0.2 and 0.6 of the width on the south edge, each VDD tap beside its VSS tap. The chip's
TopMetal2 straps must land on these taps. The block draws nothing on TopMetal2, and keeps the south-east
keep-out free on every layer for the flash redundancy fuse bank.

Test
----

Sixteen scan chains run from ``scan_in[i]`` to ``scan_out[i]``, fifteen on ``clk`` and one on ``aclk``.
``test_mode`` must be 1 during scan: it bypasses the reset synchronizers, keeps every SRAM disabled and
holds the flash commands idle and ``fuse_valid`` low. ``scan_en`` opens every clock gate. MBIST is started and read over AXI.
