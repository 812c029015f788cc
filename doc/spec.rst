fbist specification
===================

fbist is the embedded-flash self-test controller of an automotive microcontroller. It runs march tests on
the chip's four flash banks in lockstep, compares every read word with an expected word, logs each failing
word, counts fails per column and sends the columns that must be repaired to the fuse controller. A CPU
sets it up and reads the results over AXI4-Lite. It is one flat IHP SG13G2 block of about 31,000 standard
cells and 13 SRAM macros, closed at 115 MHz at the slow corner (1.08 V, 125 C).

What is visible at the ports and registers, with every format, is in the interface document. This page is
the plan: units, pipeline, memories, clocks and resets, sizes, floorplan and budgets.

Units
-----

.. list-table::
   :header-rows: 1

   * - module
     - clock
     - function
   * - fbist
     - 
     - top, wiring only
   * - fbist_axi_slave
     - aclk
     - AXI4-Lite slave, one transaction at a time, hands each request to the register file by a toggle
   * - fbist_regs
     - clk
     - registers, windows onto every memory, start rules, MBIST control
   * - fbist_huff_decoder
     - clk
     - canonical Huffman decoder with a 64-bit refill from the two program stores and a code-table lookup,
       at most one template a cycle into a short queue
   * - fbist_scheduler
     - clk
     - runs each template as a march element over the address range of every enabled bank in lockstep,
       with the pulse timers and margin level, and drives the flash address and command outputs
   * - fbist_background
     - clk
     - solid, checkerboard, stripe, address, LFSR and image data, SEC-DED check bits, the expected-word
       source register and the program-data port register
   * - fbist_compare_lane (LANES)
     - clk
     - captures a bank's read word at the pins, compares it with the expected word under the mask, gives the
       fail flag and syndrome
   * - fbist_fail_logger (4)
     - clk
     - log write, column-count read-modify-write with forwarding, repair detection and queue
   * - fbist_fuse_port
     - clk
     - round robin over the four repair queues onto the fuse port
   * - fbist_mbist, fbist_mbist_collar (13)
     - clk
     - march test of every macro through its BIST port; the collar in each wrapper compares locally
   * - fbist_sram_*, fbist_sram_port
     - clk
     - one wrapper per macro type with its register stage and collar
   * - fbist_clock_gate, fbist_reset_sync
     - 
     - the kit's clock gate with test enable (sg13g2_slgcp_1), reset synchronizers

LANES is the sizing parameter. Four lanes (one per bank) compare 512 data bits a cycle, which is the
required 58.88 Gb/s at 8.695 ns. Two lanes are also built, with lane l serving banks l and l + 2 in turn,
and give half the rate. Three lanes would leave bank 3 without a lane in the top's wiring, so LANES must
divide four.

Read pipeline
-------------

Cycle 0 is the cycle in which the read command and address are on the flash pins. The flash returns the
word two cycles later.

.. list-table::
   :header-rows: 1

   * - cycle
     - step
   * - -4
     - scheduler issues the address into the generate stream; image row read requested
   * - -3 to -2
     - image macro read, registered at the macro's pins
   * - -1
     - pattern, inversion and check bits; expected word and program word registered
   * - 0
     - address, command, margin and program word change on the flash outputs on one edge
   * - 0 to 2
     - expected word broadcast to the lanes, registered at the ends of cycles 0 and 1
   * - 2
     - read word XORed with the expected word and captured at the lane's input register at the end of the
       cycle
   * - 3
     - AND with the mask, first OR level and half syndromes, registered
   * - 4
     - rest of the OR (fail flag) and the syndrome, registered
   * - 5
     - log write and column-count read presented to the macros' register stages
   * - 6
     - log record written at the edge that ends cycle 6
   * - 5 to 9
     - column count read, returned in cycle 8, incremented with forwarding, written at the end of cycle 9

A record is therefore written 7 cycles after its read is issued, within the required bound. Forwarding
covers every update between a count's read and its completed write, including a read and a write of one
address in the same cycle, which the macro leaves undefined. Back-to-back fails on one column count
exactly.

When a repair queue has fewer free entries than the reads that may still be in flight from the generate
stream onwards, the scheduler stops issuing before the next address. Nothing is dropped and the 7-cycle
bound still holds for every read that was issued.

With the stop-on-fail option set (``STOP_ON_FAIL``, from release 1.1), the register file registers the
OR of the lanes' fail flags once more in ``fail_seen_q`` at the end of cycle 5, and the first fail of a test
sets ``test_abort_q`` at the end of cycle 6, the same abort that ``CTRL.abort`` raises, which takes effect
in cycle 7. ``stop_enable_q`` holds the option and ``stopped_q`` the status bit. The path adds no logic to
the read pipeline. The interface document gives the cases.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - contents
     - ports
   * - u_prog_even, u_prog_odd
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - compressed program, even and odd words, so one refill reads 64 bits
     - host write and read, decoder read
   * - u_code
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - one template per symbol
     - host write and read, decoder read
   * - u_image_lo, u_image_hi
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - customer image, data bits 63:0 and 127:64
     - host write and read, background read
   * - g_bank[b].u_log
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - fail log of bank b
     - A logger write, B host read
   * - g_bank[b].u_colcnt
     - RM_IHPSG13_2P_256x16_c2_bm_bist
     - 16-bit saturating fail count per column of bank b
     - A count write and clear, B count read; host only while idle

At the slow corner the macros' clock-to-output is 5.1 ns (256 words) to 6.5 ns (512 words), up to 7.1 ns
with the 5% derate and a full load, out of the 8.435 ns left after uncertainty. Every macro output goes
straight into a register placed at the macro's pins, and every macro input comes from a register in the
wrapper. The ``*_DLY`` pins are tied to 1, as the datasheets require. The BIST ports are driven by the
collar and selected by ``*_BIST_EN``, so the functional pins carry no test multiplexer.

The register file never lets the host and a unit meet on one port. While a test or MBIST runs, only the
logs can be read, over port B, and the record count only covers entries whose write has completed.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - use
   * - clk
     - clk
     - 8.695 ns (115 MHz)
     - everything but the AXI slave
   * - aclk
     - aclk
     - 17.39 ns (57.5 MHz)
     - AXI slave
   * - both, in shift
     - clk, aclk
     - 40 ns (25 MHz)
     - scan shift

``aclk`` is ``clk`` divided by two in the chip's clock unit, so every ``aclk`` rising edge is a ``clk``
rising edge. The two are timed together as related clocks, with no clock groups. Transfers between them
are plain register-to-register paths: the AXI side holds a request stable and toggles ``req_toggle``, and
the core answers with ``resp_toggle``. Each side samples the other's registers directly. We allow for up
to 100 ps of skew between the two ports, either way, by adding it to the uncertainty between the clocks.

Clock gates (sg13g2_slgcp_1) serve the lane capture and expected registers, the logger, the decoder, the
register banks and, since release 1.6, the read word of every SRAM port, which holds between reads. They
pass the clock while ``scan_en`` is high or the core is in reset. A gate in front of registers that clear
on the port reset also opens while ``port_rst_n`` is low, so that the clear still finds a clock edge
(the SRAM read words' gates are enabled by ``capture | ~port_rst_n``).

The SRAM macros are not in the scan chains. While ``test_mode`` is high their enables, functional and
BIST, are held low, because shift and capture put random values on their pins, and the datasheet
forbids an access next to a change of ``BIST_EN``.

Resets
------

``rst_n`` resets the core and ``axi_rst_n`` the AXI slave. Each goes through a four-stage synchronizer
in its own domain with no asynchronous path, so both edges of a reset reach the logic on clock edges.
The third stage is the synchronous reset of the registers that drive the flash and fuse ports and the
macros' control pins. The fourth stage is the asynchronous reset of everything else, one edge later, so
the logic that feeds a port register is never cleared while that register still samples. A fifth flop
of the core's synchronizer samples ``rst_n`` on the falling edge of ``clk`` and gives the AXI slave
notice. A change of ``rst_n`` can come close to one of the two edges only, so whichever way the first
stage or the fifth flop resolves it, the notice takes a fall of ``rst_n`` no later than half a cycle
after the first stage, two and a half ``clk`` edges before the core reset takes hold. The slave samples
the notice on ``aclk``, at the first ``aclk`` edge after it, which is at most two edges after the first
stage, and closes its readies, which therefore stay on ``aclk`` registers and are closed at least one
edge before the core reset takes hold, whichever ``clk`` edge the reset arrives on. The slave's register
is the notice's second synchronizer stage. ``test_mode`` bypasses both synchronizers.

The minimum length of ``rst_n`` is 8 ``clk`` cycles. The core's fourth stage falls at the fourth edge,
and the AXI side needs up to one ``aclk`` period more to see it and end a pending transfer with SLVERR.
The minimum length of ``axi_rst_n`` is 4 ``aclk`` cycles, so that the reset reaches the fourth stage
before it is released.

A reset of the AXI side alone leaves a running test going. A reset of the core alone stops the test and
MBIST, idles the flash and fuse ports, and ends any transfer that the core had taken with SLVERR. The
interface document gives the full table.

Modes
-----

The sign-off modes are ``func`` (``test_mode`` 0, ``scan_en`` 0) and ``shift`` (``test_mode`` 1,
``scan_en`` 1). Uncertainty is 0.26 ns for setup and 0.05 ns for hold in both, with 5% OCV on cells and
nets, and hold is met at the fast corner as well. In shift both clock ports run at 40 ns, and the flash
commands and ``fuse_valid`` are forced inactive after their last register.

Scan
----

Full scan with 16 chains: 15 on ``clk``, balanced by placement, and one on ``aclk``. Flops are swapped to
sg13g2_sdfrbpq_1 after the floorplan and stitched by location after a first global placement. No chain
crosses clocks, and the reset synchronizers stay out of the chains so that no chain ends on a first stage.
``scan_en`` is buffered as a tree.

Size
----

The first synthesis at LANES = 4 gave 25,431 cells, of which 7,188 are registers, 166 clock gates, 1,369
buffers and 2 ties, with 529,592 um2 of standard cells before the scan swap. The plan had estimated
31,000 cells, so the planned size is now 25,400 cells at LANES = 4. The difference is mostly logic: the
lanes, loggers and background came out smaller than the plan's 24,000 gates at 11 um2. The frozen RTL
gives 25,497 cells (7,193 registers, 529,901 um2). At LANES = 2 it gives 22,735 cells (456,609 um2),
which shows what the two extra lanes cost, about 2,760 cells.
With release 1.1's stop-on-fail change in the RTL, synthesis at LANES = 4 reports 25,676 cells, of which
7,196 are registers.
The limit on cells in the sign-off configuration is a ceiling for synthesis settings and stays as it is.

Utilization is counted as standard-cell area plus macro area over the core less the keep-out, with every
flop at the area of the scan flop sg13g2_sdfrbpq_1 (63.5 um2), because the scan swap follows the
floorplan. That is 634,044 um2 of cells and 1,124,282 um2 of macros. At 52% the core less the keep-out
must be 3,381,000 um2, and with the keep-out at one twentieth of the core and the 1.6:1 outline the die
comes to 2412.96 x 1508.22 um (core 2392.80 x 1485.54 um). Sign-off's ``utilisation_pct`` divides by
the whole core and reads 49.5% at the floorplan. The floorplan document gives the derivation, the macro
positions and the grid.

Timing budgets
--------------

All budgets are at the slow corner, after the 0.26 ns setup uncertainty. The block has two speed
grades on one layout: 115 MHz (``clk`` 8.695 ns, ``aclk`` 17.39 ns), the period of the design file and
of ``signoff/fbist.toml``, and 130 MHz (``clk`` 7.692 ns, ``aclk`` 15.384 ns), which
``signoff/fbist_130.toml`` signs off. The layout is built at 130 MHz. Port delays are the chip's and
stay in ns, so at 130 MHz the block's share of every port path shrinks by the whole 1.003 ns of the
cycle's change. Scan shift runs at 40 ns at both grades.

.. list-table::
   :header-rows: 1

   * - path
     - budget at 115 MHz
     - budget at 130 MHz
     - how it is met
   * - SRAM output to register
     - 8.435 - 7.1 = about 1.3 ns
     - 7.432 - 7.1 = about 0.3 ns
     - output register at the macro's pins, no logic between; the macros are clocked 0.7 to 0.9 ns ahead
       of the registers around them at this corner (``doc/flow.rst``), which the read paths gain
   * - flash read data pin to capture register
     - 8.435 - 3.5 = 4.94 ns
     - 7.432 - 3.5 = 3.93 ns
     - lane input register behind the bank's pins
   * - register to flash output pin
     - 8.435 - 3.9 = 4.54 ns
     - 7.432 - 3.9 = 3.53 ns
     - port registers at the pins, one gate after them
   * - register to fuse output pin, fuse input
     - 8.435 - 3.1 = 5.34 ns
     - 7.432 - 3.1 = 4.33 ns
     - port registers beside the east pins
   * - AXI, either way
     - 17.39 - 0.26 - 8.7 = 8.43 ns
     - 15.384 - 0.26 - 8.7 = 6.42 ns
     - slave registers beside the west pins
   * - register to register on ``clk``
     - 8.695 - 0.26 = 8.435 ns
     - 7.692 - 0.26 = 7.432 ns
     - the deepest logic is the decoder's refill and the register read (below)
   * - ``clk`` to ``aclk`` and back
     - 8.695 - 0.36 = 8.335 ns
     - 7.692 - 0.36 = 7.332 ns
     - plain register-to-register paths between related clocks; the SDC adds 0.1 ns of port skew to the
       0.26 ns of uncertainty between the two clocks
   * - expected word broadcast
     - one cycle per stage
     - one cycle per stage
     - registered at the source, then at the end of cycles 0 and 1 at each lane, up to 1,000 um of
       buffered wire on Metal3 to Metal5 per stage
   * - decoder length select and window shift
     - one cycle
     - one cycle
     - the only loop in the decoder, with all its inputs registered
   * - lane fail flag
     - two cycles
     - two cycles
     - the OR of 137 bits is split over cycles 3 and 4

The register read from the host side (a request address on ``aclk`` to the response word on ``clk``) is
the worst path of the 115 MHz layout. Release 1.3 writes the register file's read as an AND-OR of the
decoded selects, which at most one of is set, in place of a chain of 39 prioritized selects: the same
function in every cycle, about 16 gates deep instead of 45 (``runs/17_release_1_3_timing.rst``).

Throughput
----------

Four lanes compare 4 x 128 = 512 data bits every cycle of a read element, which at 8.695 ns is
512 / 8.695 ns = 58.88 Gb/s, and at the 130 MHz grade's 7.692 ns 66.56 Gb/s. The workload run of the
testbench counts the data bits compared from the first to the last compare of its read element and
prints them per cycle, so the pipeline fill does not count against the figure. The limit holds this to
at least 512, and to 58.88 Gb/s at 115 MHz; the 130 MHz configuration holds it to 66.5 Gb/s.

Unit timing
-----------

Cycle 0 is the cycle in which a command is on ``flashN_cmd``. All times below count from it.

SRAM wrappers (``fbist_sram_*``)
  Each wrapper holds its macro with ``*_DLY`` tied to 1, an input register stage, an output register at the
  macro's pins, and the MBIST collar. A request presented in cycle ``t`` is registered at the end of ``t``,
  the macro acts at the end of ``t + 1``, its read data is registered at the end of ``t + 2``, and ``rdata``
  shows it during ``t + 3``. The control registers (enables) take ``port_rst_n`` as a synchronous reset.
  One-port wrappers read when ``req`` is high and ``write`` low. Two-port wrappers write through port A
  (``write_*``) and read through port B (``read_*``). While ``bist_hold`` is high the functional enables
  are forced low.

MBIST broadcast (``bist_*``)
  ``fbist_mbist`` raises ``bist_hold``, then ``bist_en`` two cycles later, and starts operations two cycles
  after that. An operation (``bist_valid``, ``bist_write``, ``bist_addr``, ``bist_data``) in cycle ``t``
  goes to every collar, which registers it at the end of ``t`` onto the macro's BIST pins. Ops with
  ``bist_addr[8]`` set are skipped by 256-word macros. A read is compared in ``t + 3`` with all bits equal
  to ``bist_data``; a mismatch sets the collar's sticky ``bist_fail``, which ``bist_clear`` clears. After
  the last operation the controller waits for the last compare, drops ``bist_en``, and drops
  ``bist_hold`` two cycles later, so ``MEN`` and ``BIST_MEN`` are low for at least one cycle on each side
  of every ``BIST_EN`` change.

Host window bus (``host_*``)
  ``fbist_regs`` drives ``host_valid`` for one cycle with ``host_write``, ``host_addr``, ``host_wdata``,
  ``host_wstrb`` and one select. The owning unit passes it to its wrapper in the same cycle, and the read
  data that the owner returns on ``host_rdata`` is valid three cycles later. The register file only
  forwards accesses that the response table of the interface allows, so an owner never has to arbitrate:
  the program, code, image and counter windows are used by the host only while no test and no MBIST runs.

Templates (``template_*``)
  Valid/ready from the decoder's queue to the scheduler. ``decoder_error`` is a level from the error until
  the next start; the decoder then offers an END template so the scheduler ends the test normally.

Element count (``element_started``, ``element_count``)
  From release 1.5, the scheduler raises ``element_started`` in cycle -1 when the command that it loads
  into the port registers goes to at least one bank, is not cut by an abort, and belongs to an element
  that has not been counted yet. Elements reach the ports in order, so an element is new exactly when bit
  0 of its index equals bit 0 of ``element_count``. The decoder increments ``element_count`` at the end of
  that cycle, and clears it at the start. Release 1.5 makes this change as a metal-only ECO in the spare
  cells of release 1.4's layout, and it needs no new flop. Up to release 1.4 the decoder increments
  ``element_count`` for each non-END template that the scheduler takes from its queue, four cycles before
  the last command of the element before reaches the ports.

Generate stream (``gen_*``)
  The scheduler drives ``gen_valid``, ``gen_addr``, ``gen_op``, ``gen_pattern``, ``gen_invert`` and
  ``gen_raw`` in cycle -4 for every command cycle (every pulse cycle of a program or erase included). The
  background generator reads the image in cycles -4 to -2, builds the word in cycle -1, and loads the
  expected-word source register and the ``flash_wdata`` register at the end of cycle -1 when the
  delayed ``gen_valid`` is set. Both registers hold otherwise.

Issue tags (``issue_*``)
  Registered in the scheduler beside the flash outputs, visible in cycle 0: ``issue_read`` (a read leaves
  this cycle), ``issue_banks`` (which banks read), ``issue_addr`` and ``issue_element``.

Compare lane (``fbist_compare_lane``)
  Registers the expected word at the ends of cycles 0 and 1. At the end of cycle 2 its input register
  captures the read word XORed with the expected word, so that a back-to-back read finds its own
  expected word without a third 137-bit register. The masked difference with a first OR level and half
  syndromes is registered at the end of cycle 3, and the fail flags, address, syndrome and element at the
  end of cycle 4. ``fail_*`` is visible in cycle 5.

Fail logger (``fbist_fail_logger``)
  In cycle 5 it presents the log write to ``u_log`` port A (written at the end of cycle 6) and the column
  read to ``u_colcnt`` port B. The count comes back in cycle 8, is incremented with forwarding of every
  update still in flight, and is written through port A from cycle 8 (written at the end of cycle 9).
  ``log_count`` moves after the log write has completed. ``repair_stall`` is high while the repair queue
  has fewer free entries than the reads that may still be in flight from the generate stream onwards.
  ``ready`` is low during the 256-cycle counter clear after ``test_start``.

Scheduler end of test
  ``busy`` is high from ``test_start`` until the last read has been logged and the loggers' counter clear
  is complete, which an abort during the clear can reach first; ``done`` is a one-cycle pulse in the first
  cycle with ``busy`` low. The register file ORs the pulse into ``STATUS.done`` beside its sticky bit, so
  ``STATUS`` shows done in that cycle too, and builds ``STATUS.mbist_done`` from MBIST's pulse the same
  way.

Resets
  ``fbist_reset_sync`` gives ``rst_notice_n`` (a first stage of its own on the falling edge), ``rst_early_n`` (third stage) and
  ``rst_late_n`` (fourth stage), all changing only on clock edges. Port registers and macro control registers take ``rst_early_n`` (``port_rst_n``)
  as a synchronous reset; everything else takes ``rst_late_n`` on its asynchronous reset pin, one edge
  later. ``test_mode`` passes the raw reset through.
