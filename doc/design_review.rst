Design review
=============

The plan was read against the requirements in separate reviews, each working concrete cases through
it. Every fault below was shown with a failing case, and the plan and the RTL carry the fix. The
last column names the testbench run (``+test=NAME``) or flow step that covers the case. Rows 19 to 23 come
from a second read of the plan made after the RTL was started. Rows 27 to 32 come from a read of the plan
for the stop-on-fail option of release 1.1, made as an ECO on release 1.0's layout, and the rows after
them from faults that the ECO's own work found. Rows 36 to 41 come from a read of the plan for release
1.2's hold recovery, and rows 42 to 44 from faults that its work found. Rows 45 to 48 come from a read of
the plan for release 1.3's 130 MHz grade, and rows 49 to 60 from faults that its work found. Rows 61 to
66 come from a read of the plan for release 1.4's spare cells, and rows 67 to 73 from faults that its work
found. Rows 74 to 81 come from release 1.5's metal-only ECO. Rows 82 to 86 come from a read of the plan
for release 1.6's clock power recovery, and rows 87 to 95 from faults that its work found. Rows 96 to 100
come from a read of the plan for release 1.7's square derivative, and rows 101 to 108 from faults that
its work found. Rows 109 to 113 come from release 1.7's RTL, hand-off and sign-off configurations read
against the interface and the requirements, and release 1.8 carries their fixes. Rows 114 to 116 come
from faults that release 1.8's layouts showed and release 1.9's work found the causes of. Row 117 comes
from release 1.9's synchronizer read against the specification's Resets section, and release 1.10
carries its fix.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A dead bank keeps the column-counter read port busy for a whole 65,536-address element, so an AXI
       counter read waits 570 us and blocks status and abort behind it. A read that finds the port free can
       still meet a write of the same address.
     - serious
     - While a test or MBIST runs, the program, code, image and counter windows answer SLVERR at once. Logs
       stay readable and the record count moves only after the write has completed.
     - ``windows``
   * - 2
     - The core is reset while it holds a read handed over by the AXI slave. RVALID never rises until the
       AXI reset, and after an AXI reset alone a stale request answers the next transfer.
     - serious
     - Either reset clears the hand-off toggles. A transfer pending at a core reset ends with SLVERR, and no
       transfer is taken while the core is in reset.
     - ``reset_core``, ``reset_axi``
   * - 3
     - ``rst_n`` falls 0.3 ns before a clock edge during an AXI write to a program store. Enables, write
       enable and address clear at different times inside the macro's setup window, and another word is
       written. Flash commands and ``fuse_valid`` can change inside their sampling windows.
     - serious
     - Port registers and macro control registers take a synchronous reset on a clock edge (see row 19 for
       the rest of the fix).
     - RTL structure, ``reset_core``
   * - 4
     - MBIST is started during a test. The collars raise BIST_EN while the logger writes, and the march
       overwrites the program that the decoder is expanding.
     - serious
     - MBIST starts only with the scheduler idle and a test cannot start during MBIST. MEN and BIST_MEN stay
       low for a cycle on each side of every BIST_EN change.
     - ``mbist``, assertion in the wrappers
   * - 5
     - In scan shift the flash command registers shift random data, so every bank sees program and erase
       codes and ``fuse_valid`` pulses.
     - serious
     - With ``test_mode`` high the commands are forced idle and ``fuse_valid`` low after the last register.
     - scan shift simulation (``make scan_flush``)
   * - 6
     - Erased flash reads all ones, which is not a codeword, so every erase-verify read of a good part fails
       and 1,024 columns go to the fuse controller.
     - serious
     - The template's raw bit sends a 137-bit background that bypasses the encoder.
     - ``program_erase``
   * - 7
     - The register that fed the lanes also drove ``flash_wdata``, so each address left with the previous
       address's word.
     - serious
     - The program word is loaded into the port register on the same edge as its address and command.
     - ``program_erase`` (every programmed word checked, first of each element included)
   * - 8
     - 512 bits at 8.695 ns give 58.884 Gb/s against a required 58.88. A 1 ps rounding of the period, or
       counting the pipeline fill, fails a correct design.
     - serious
     - The bench measures compared data bits per cycle over the read element's steady state, and the limit
       is held to 512 bits a cycle and to 512 over the signed-off period. Elements follow with no idle cycle.
     - ``workload``, no-idle assertion in the scheduler
   * - 9
     - Two rows of logger pairs need 2,420 um at a 2,385 to 2,439 um die, and turning the macros loses their
       supply connection.
     - serious
     - Logger columns on the west and east edges, the image stores side by side over the source strip, the
       program stores and code table between the columns.
     - floorplan run and ``scripts/check_floorplan.tcl``
   * - 10
     - Ten taps were placed where the chip gives five per rail, so IR and EM looked better than they will
       be.
     - serious
     - Five taps per rail at the stated points, sized for 42 mA each.
     - sign-off IR with these sources, EM script
   * - 11
     - The cell ceiling in the limits is twice the planned size, so a netlist of 93,000 cells would pass.
     - serious
     - No change to the ceiling. Every synthesis reports its count against the planned 31,000.
     - run records, README
   * - 12
     - A stuck column gains 256 fails per element, so a 16-bit count wraps and the column is sent twice.
     - minor
     - Counts saturate, a column is pushed once when its count reaches the threshold, and counters clear at
       every start.
     - ``march_faults``
   * - 13
     - The OR over 137 difference bits was split two different ways in the plan.
     - minor
     - One split, over cycles 3 and 4.
     - specification pipeline table
   * - 14
     - The log record's 7-bit element field wraps after 128 elements.
     - minor
     - The program is capped at 128 elements and a longer one ends with an error.
     - ``long_program``
   * - 15
     - ``aclk`` and ``clk`` trees matched only at the slow corner drift about 270 ps apart at the fast
       corner.
     - minor
     - Insertion delays matched within 100 ps at both corners, with the same buffer cells.
     - own clock script on the routed tree, hold at the fast corner
   * - 16
     - With fewer than four lanes the second bank on a lane compared a cycle late and broke the 7-cycle
       bound.
     - minor
     - Banks that share a lane are issued in turn.
     - LANES = 2 synthesis; LANES = 2 simulation not run yet
   * - 17
     - The area figures used two different flops and two definitions of utilization.
     - minor
     - The scan flop is named and both utilization figures are given.
     - specification size derivation
   * - 18
     - ``clk`` and ``aclk`` were not declared related.
     - minor
     - Declared related in the limits.
     - sign-off crossings check
   * - 19
     - ``rst_n`` falls just before a clock edge as a read is issued. The scheduler clears asynchronously and
       the synchronous reset of the flash command registers changes inside their setup window, so a command
       bit can capture a mix of old and reset values (011 read and 001 program give a program for a cycle).
     - serious
     - Both edges of each reset are synchronized in four stages. The port and macro control registers take
       the third stage as a synchronous reset, and the rest of the logic takes the fourth stage one edge
       later, so neither changes between clock edges.
     - RTL structure, ``reset_min``, ``reset_core``
   * - 20
     - ``axi_rst_n`` falls just before a ``clk`` edge while a register write is handed to the core. The
       core samples a valid request whose address or data bits have partly cleared, and writes the wrong
       register during a test.
     - serious
     - ``axi_rst_n`` is synchronized on both edges, so every register that the core samples changes only on
       an ``aclk`` edge.
     - ``reset_axi``, ``reset_min``
   * - 21
     - The CPU reads the logs during MBIST and after it. The march has overwritten them, and the old record
       count makes them look like real fails.
     - serious
     - Log reads answer SLVERR during MBIST, and MBIST start clears every log count and overflow count.
     - ``mbist``, ``windows``
   * - 22
     - LFSR data stepped once per access puts a different word at each address when a descending read
       follows an ascending program, so a good part fails.
     - serious
     - The LFSR word is a fixed function of the seed and the address.
     - ``program_erase``
   * - 23
     - ``aclk`` may reach its port 200 ps after ``clk``. Hold repair leaves a ``clk`` to ``aclk`` path at
       zero slack, and it fails on the common edge.
     - serious
     - The port skew is limited to 100 ps either way, added to the uncertainty between the two clocks, and
       handed to chip timing.
     - ``constraints/fbist_func.sdc``, sign-off timing, integration notes
   * - 24
     - Scan shift on the final netlist puts random values on every macro's enable and ``BIST_EN`` pins, so
       a macro is accessed in the cycle next to a ``BIST_EN`` change, which the SRAM datasheet forbids, and
       all 13 macros draw access current through the whole shift.
     - moderate
     - Every macro enable, functional and BIST, is held low while ``test_mode`` is high.
     - ``scan_shift`` on the final netlist (sign-off's gate-level runs), with the SRAM models' ``BIST_EN``
       spacing check
   * - 25
     - The background generator's assertion ``a_hold`` fires in scan shift on the RTL, because ``scan_en``
       opens the gates in front of ``expected_word`` and ``flash_wdata``, which then follow the generator.
     - minor
     - The assertion is off while ``scan_en`` is high and for the edge after it.
     - ``scan_shift``
   * - 26
     - With three equal gaps between the image stores, nearly all traffic between the centre and the lanes
       crosses the middle one. Global routing ends with edges short of tracks there, and two clock trunk
       nets lose their double width in it.
     - moderate
     - The outer gaps are 60 um and the middle gap takes the rest (230.72 um).
     - global route overflow, our clock trunk check (``runs/08_image_channel.rst``)
   * - 27
     - The ECO's sign-off reads release 1.0's sources. Sign-off resolves every path of a design file from
       the project's root, so a patched design file in a build copy that still names ``rtl/`` and ``tb/``
       runs bench, coverage, mutants and the RTL proof on the unpatched files, and running sign-off inside
       the copy loses the locked limits and ``runs/``.
     - serious
     - ``make eco_sources`` writes the ECO's design file with the patched copy's files named by their paths
       from the root (``scripts/eco_design.py``), and the ECO's sign-off runs from the root.
     - the ECO's sign-off: bench runs ``+test=stop_on_fail``, and rtl and equiv pass only with the new
       registers
   * - 28
     - The bench may have twelve runs, and release 1.0 uses all twelve, so a new run fails the design
       check.
     - serious
     - ``reset_min`` does both seeds in one run, and the stop cases take the freed place as one run.
     - design and bench in the ECO's sign-off
   * - 29
     - The ``windows`` run expects DECERR at several free addresses and spare bits that read 0, and a
       register inserted into the configuration array would rename every later register, which breaks
       register matching in the proofs.
     - serious
     - ``STOP_ON_FAIL`` is a register of its own at 0028, which no run probes, and every other register
       keeps its address, fields and name. With the option clear, the only change is that 0028 answers
       OKAY, which the interface states.
     - every release 1.0 run unchanged on the patched RTL, equiv and rtl in the ECO's sign-off
   * - 30
     - A new flop left out of the chains, or stitched into the ``aclk`` chain, breaks full scan or the rule
       that no chain crosses clocks, and the scan flush would read release 1.0's chain files.
     - serious
     - Each new register is a scan flop stitched ahead of the nearest ``clk`` chain flop, and the ECO
       writes its own chain and order files.
     - our scan flush on the ECO's layout through every chain
   * - 31
     - The record check compares a run only with rows of its own name, and ``runs/signoff.csv`` holds
       ``fbist`` rows alone.
     - moderate
     - One recorded sign-off of the ECO before the release commit, with its rows committed.
     - record in the release run
   * - 32
     - The EM check, the power targets and the hand-off read ``build/fbist`` and the activity
       configuration that names release 1.0's DEF, so they would describe the old layout.
     - serious
     - The ECO has its own activity configuration, sign-off folder, power folders and hand-off folder,
       given to the same targets (``ECO_OVERRIDES`` in ``eco/stop_on_fail.mk``).
     - the ECO's ``check_em`` and hand-off README, which name the ECO's DEF and stamps
   * - 33
     - The patch's three registers all on ``test_abort_q``'s clock leaf and reset net, and four gates on
       ``u_axi.req_write``, take those nets past the kit's fanout limit of 8 (found on the first ECO
       layout).
     - moderate
     - The ECO takes each new register's clock and reset from the nearest leaf of the same root with room,
       and feeds several patch gates from one start net through a tap buffer.
     - the ECO script stops on a start net over the limit; sign-off's electrical check
   * - 34
     - A stop whose last command ends an element counts the next element in ``ELEMENTS``, though none
       of its commands leaves. The interface said that ``ELEMENTS`` counts the templates that were run.
       A plain abort within four cycles of an element's end does the same in release 1.0 (found by the
       stop-on-fail run).
     - minor
     - No RTL change. The interface now defines ``ELEMENTS`` as the templates that the scheduler has
       taken, with the four-cycle rule after an abort or a stop, and the model counts so.
     - ``stop_on_fail``
   * - 35
     - The hand-off reading check matched the sign-off report's inputs by file name. The ECO's report
       names two files called ``7_final.def``, release 1.0's as the frozen start and the ECO's own, so the
       provenance test could not tell which DEF sign-off had judged, and the ECO's hand-off failed.
     - minor
     - The test takes the input whose path equals the DEF's before one with the same file name.
     - ``make handoff`` on the ECO's layout (provenance)
   * - 36
     - Balancing the SRAM clock pins with the registers that launch into them raises the SRAM hold need:
       with the macros within 30 ps of their launchers every macro's worst input would fall from +41 ps to
       about -55 ps, and more hold cells would follow.
     - serious
     - The macro clock pins are built ahead on purpose (a latency of -0.85 ns turned into skew by the tree
       builder) and trimmed to 0.30 to 0.40 ns ahead of their own launchers at the fast corner. Paths into
       the macros keep over 3.8 ns of setup and hold from their outputs over 1.4 ns.
     - ``make check_skew`` (SRAM window) and the census per macro in ``runs/15``; sign-off timing in both
       modes at both corners
   * - 37
     - Pulling ``u_regs``'s gated branches in to the ungated ``clk`` registers breaks the transfer
       ``u_regs.resp_rdata_q`` to ``u_axi.rdata_q``, sign-off's worst shift hold of release 1.1 (+46 ps),
       which would fall to about -28 ps.
     - serious
     - The branches are balanced with the registers within the tree's 50 ps limit and ``aclk`` ends 0 to
       100 ps after ``clk``, so the branch of ``u_resp_gate`` ends within 25 ps of ``aclk``'s arrival (+25 ps
       slow, -3 ps fast) and the ``clk`` to ``aclk`` transfers keep +121 ps of hold.
       ``scripts/clock_skew.tcl`` reports every ``u_regs`` branch against ``aclk``.
     - sign-off hold at the fast corner in both modes; the ``clk`` to ``aclk`` class of ``make clock_skew``
   * - 38
     - The locked testbench is release 1.1's, so a rebuild of release 1.0 or 1.1 from its own commit fails
       the lock check, and the main line fails it until the carry-in lands. The run list and its seconds
       live in ``design.json`` and the bench's data in ``tests/cases``.
     - moderate
     - The carry-in is the first landing: ``rtl/``, ``tb/`` and ``design.json`` equal release 1.1's patched
       copy byte for byte. The README says that a rebuild of 1.0 or 1.1 fails the lock check alone and that
       their records stand.
     - sign-off's lock check in CI and in the release run; ``signoff lock`` on 4545674 and c1ce3d9
   * - 39
     - The area bound of 729,669 um2 had 0.2% of headroom, while one placement change had moved area by
       1,727 um2, and sign-off reports no hold-cell count.
     - moderate
     - A goal of at most 731,000 um2 of cells and one of at least 1.0 ns of setup in
       ``signoff/fbist.toml``; at most 1,000 hold cells held by the census script as an own check.
     - sign-off's goals; ``make check_hold_cells``, which failed on release 1.0's 2,358 cells
   * - 40
     - Nothing fixes a hold miss that sign-off finds once the margins are cut: sign-off runs only after the
       final views, the ECO round read sign-off's SPEF only when told to, its stamp ignored that input,
       and its own extraction reads 14 to 15 ps above sign-off's fast corner.
     - serious
     - ``make route_timing`` runs sign-off's slack check on the routed database, and the ECO round always
       repairs on its SPEF, whose hashes are in the round's stamp, before the final views and the whole
       sign-off.
     - ``make signoff`` from a clean checkout; the round on a layout built with negative margins
       (``runs/15``)
   * - 41
     - The repair margins had no data behind them: the records kept worst paths only, and a repair call
       takes one margin for the whole design.
     - moderate
     - ``make hold_gap`` measures the gap of each stage's estimate to sign-off at every endpoint, and the
       margins are taken from its table; the SRAM pins get theirs as a hold uncertainty on the macro clock
       pins for the repair alone.
     - the table in ``doc/flow.rst`` (section Hold margins) and ``runs/15``
   * - 42
     - The hold repair without ``-hold_missed_only`` also pads ends that meet its margin, so a margin of
       0.03 ns left 2,486 hold cells, more than release 1.1's 0.1 ns (found on the first rebuild).
     - serious
     - ``repair_hold`` passes ``-hold_missed_only``; the margins then mean what they say.
     - ``make check_hold_cells``
   * - 43
     - The ECO round read sign-off's SPEF for the named scenes of both modes only. The plain corner of
       ``flow/setup.tcl``, which the repairs time as well, had no parasitics, so the round read -0.388 ns
       of hold where sign-off read +0.019 ns and added 403 hold cells (found on the second rebuild).
     - serious
     - The round reads each SPEF for the plain corner too, and its first report must equal sign-off's
       worst hold.
     - ``6_eco_slack.txt`` of the release run against ``build/signoff/fbist_route``
   * - 44
     - Our timing scripts take the port-budget reference register in a session that reads the
       constraints before the parasitics, as the repair stages do, and sign-off reads the SPEF first. For
       the scan input ports the reference differs, so ``scripts/clock_skew.tcl`` reads the worst scan input
       hold at -10 ps where sign-off reads +15 ps (found in the skew report).
     - minor
     - Not changed. Port classes in our reports are indicative, and sign-off's slack check is the judge of
       every port path.
     - sign-off's slack check
   * - 45
     - Moving the locked period to 130 MHz would have left no signed-off release if 130 MHz were missed:
       release 1.2's commit would fail the lock check, and the new layout could not be signed off at
       115 MHz either, since the bench and sign-off's workload run at the design file's period.
     - serious
     - The lock does not move. The 130 MHz grade is a second sign-off configuration of the same layout
       (``signoff/fbist_130.toml``), with the SDC's period a variable and its workload run at 7.692 ns;
       release 1.2 stays the release until a 130 MHz layout passes both configurations.
     - ``make signoff``: sign-off of ``fbist`` and ``fbist-130`` on one layout, with the lock check
   * - 46
     - The chip's supply feeds at 130 MHz were missing from what the chip must provide: the tap currents
       rise by 130/115, and the TopVia2 cuts and TopMetal2 width that the integration notes gave for
       115 MHz fall short of the target at 130 MHz.
     - serious
     - The integration notes give the tap currents at 130 MHz (typical, fast and MBIST), the TopVia2 cuts
       and TopMetal2 width of each tap and the block's share of the drop, from the EM check of the new
       layout.
     - ``make check_em_130`` and ``make check_em_130_fast`` (tap tables); ``doc/integration.rst``
   * - 47
     - The budget between ``clk`` and ``aclk`` was stated 0.1 ns too large: the SDC adds 0.1 ns of port
       skew to the setup uncertainty between the two clocks, so the budget at 130 MHz is 7.332 ns, and
       the register read path that sets the worst slack projected to +0.18 ns against it.
     - serious
     - The budget table gives 7.332 ns for ``clk`` to ``aclk`` and back, and the register read path is the
       first class fixed (row 49).
     - sign-off's setup check of ``fbist-130``, functional mode, slow corner
   * - 48
     - The host window's three-cycle read was taken to be fixed by the locked testbench, which only
       bounds each AXI answer; that would have ruled out a register on the read return for a reason that
       does not hold.
     - minor
     - The host window's latency is the specification's own count and may move with the specification
       and the model, proved by the bench. Release 1.3 did not need to move it (row 49).
     - the bench on the RTL and both netlists
   * - 49
     - At 7.692 ns the register read from a request address to the response word was the worst path
       (+0.073 ns placed, +0.178 ns by sign-off on release 1.2's routed layout): synthesis kept the
       priority of the register file's chain of ifs and put every bit behind all 39 selects, 45 gates deep.
     - serious
     - The read is an AND-OR of the selects, which decode distinct word addresses: the same word in every
       cycle, 14 to 16 gates deep (+1.087 ns on the release layout, our reading of sign-off's
       parasitics). No cycle moved, and the host window keeps its three-cycle read.
     - ``make rtl_equivalence`` (placed netlist against release 1.2's RTL) with ``make equivalence``
       (against this RTL); sign-off's setup check of ``fbist-130``
   * - 50
     - The ECO round's 5 ps bound on its first setup reading stopped the first 130 MHz round: an SRAM output
       sets the worst setup path, and the round computes a slower edge at a 512x64 store's ``A_DOUT`` than
       sign-off from the same Liberty and SPEF (0.136 against 0.100 ns), 10 ps less slack.
     - minor
     - Setup may differ by 15 ps, hold still by 5 ps.
     - the round's check in ``make signoff``
   * - 51
     - The ECO round repaired hold only below 0 by its own reading, which may lie up to 5 ps above
       sign-off's: on the first 130 MHz layout sign-off read -0.9 ps and the round +0.3 ps, and nothing was
       repaired.
     - serious
     - The round repairs once its worst end is under 5 ps, to its 0.01 ns margin.
     - ``6_eco_slack.txt`` and sign-off's hold check of the release run
   * - 52
     - Sign-off's first full run of the 130 MHz layout failed its electrical check on one pin (2.512 ns of
       slew at an and2's input, limit 2.507 ns). The ECO round reads fifteen nets without parasitics, whose
       names in sign-off's SPEF differ from the database's, and its ``repair_design`` saw nothing.
     - serious
     - The round reads the slew and capacitance misses that sign-off's slack run lists and sizes each
       listed net's driver one step up.
     - sign-off's electrical check of both configurations
   * - 53
     - Twice the via stacks in the lane band did not lower the worst Metal1 rails at 130 MHz (71.4% at the
       fast corner against the 70% target): those rails carry current from strap to strap through the
       stacks, driven by the drop along the straps, not the current of the cells between two stacks.
     - serious
     - The main TopMetal1 straps are 8 um wide (``doc/floorplan.rst``, Sizing for 130 MHz).
     - ``make check_em_130`` and ``make check_em_130_fast``
   * - 54
     - The fence that cuts the lane band straps back to the band stood 1.1 um from the 8 um straps, within
       TopMetal1's spacing, and the grid generator left out every via stack of those straps above the band,
       without an error: the Metal1 rails read 192% at the fast corner and the drop 1.37% (1.71% at 1.25
       times). Sign-off's drop check, 1.6% at the workload's power, would have passed it.
     - serious
     - The band pairs are 3 um wide, so the fence keeps 2.6 um from the 8 um pairs.
     - our EM check, which failed it; the grid's stack count per row in the run record
   * - 55
     - On the 130 MHz placement the tree builder built 1,830 buffers (46,000 um2) against release 1.2's 1,386,
       and sign-off read the cell area at 738,590 um2, over the 731,000 um2 goal of both configurations.
     - serious
     - The tree aims its leaves a third slower (``-load_ratio 0.8``, 111 ps at the slowest register):
       1,335 buffers of 30,500 um2; the first layout read 720,890 um2 and the release layout 720,772 um2.
     - the cell_area_um2 goal of both configurations
   * - 56
     - A leaf net that fed registers and a new SRAM clock buffer of the advance trim kept the default rule
       and ran 38 um below Metal3: the trim gave the wide rule only to nets that drove buffers alone, and
       the trunk check counts any net that drives a clock cell.
     - moderate
     - Every net that drives an SRAM clock buffer takes the wide rule.
     - ``make check_clock`` (trunk width)
   * - 57
     - A goal that defined ``compare_gbps`` again in the 130 MHz configuration was refused by sign-off, and
       its goals check failed.
     - minor
     - The goal bounds the locked limits' own figure at 66.5 Gb/s.
     - the goals check of ``fbist-130``
   * - 58
     - Row 44 left the port classes of our reports indicative, but the skew check holds one of them, the
       flash input class, to 30 ps. Its session, which holds every corner and reads the constraints before
       its scenes have parasitics, took a reference register that on release 1.3's first layout lay 72 ps
       (slow) and 42 ps (fast) below the mean, where sign-off, one corner a session, takes the register
       nearest the mean. The class read +74 / +48 ps where it is +2 / +6 ps against sign-off's reference,
       and four tree builds were spent on a figure of the check.
     - serious
     - The check counts the port classes from the reference that sign-off's constraints name for each mode
       and corner, lists both, and fails when those constraints are missing or name two references.
     - ``make check_skew`` (``runs/19_release_1_3_skew.rst``), seen to fail on both bad inputs
   * - 59
     - The tree stage trims the SRAM clock pins on placement estimates, which read a store's launchers up
       to 62 ps late and its pin 36 ps early, and it averages the launchers of every input of the port,
       where the check takes those of the inputs that the pin captures. Two pins of release 1.3's first
       layout ended outside 0.30 to 0.40 ns at the fast corner (0.271 and 0.408 ns).
     - moderate
     - The ECO round trims the pins again on sign-off's extraction, with the check's launcher sets.
     - ``make check_skew`` on the release layout (``runs/20_release_1_3.rst``)
   * - 60
     - The ECO round's first trim put a buffer in front of one clock pin of a store whose other clock pin
       stayed on the net; the net, a trunk net with the wide rule, was routed again into that pin beside
       the new default-width net and came out at the default width for 14.7 um of Metal4.
     - moderate
     - The round's buffer takes the store's other clock pins on the net along, so that the trunk ends at
       the buffer.
     - ``make check_clock`` (trunk width), which failed the candidate run of 7b02eb6
   * - 61
     - The placement's tie repair gives every tied input a tie cell of its own: a cluster of 47 tied inputs
       ends with 47 tie cells, about 690 um2 where 370 were planned, and 18 to 20 clusters put the cell area
       at 733,200 to 734,600 um2, over the 731,000 um2 goal. Even with shared ties 20 clusters of 394 um2 pass
       the first cap of 7,500 um2.
     - serious
     - Spare gates, tie cells and tie nets are ``dont_touch`` (flops left free, since a ``dont_touch`` flop
       stops the tree builder); the spares are capped at 11,000 um2, the goal of both configurations is
       742,000 um2 and the spare report holds the other cells to 731,000 um2.
     - the goals of both configurations and ``make spare_report``, seen to fail on ``spare_bad.tcl``
   * - 62
     - 18 to 20 clusters cannot reach every control register within 250 um: a logger channel is 703 um
       long, the decoder, scheduler and registers span about 500 x 990 um, and a lane's corners are about
       290 um from its centre.
     - serious
     - Places from a cover of every placed control register, reach measured from the placement, aim 250
       um and none over 300 um.
     - ``make spare_report``, reach per unit on the release layout
   * - 63
     - The first mix cannot carry release 1.1's own change (3 scan flops, 6 buffers, 40 gates of which 12
       have three or four inputs, all in the register file beside the scheduler), and the plan put the
       register file with the AXI slave, whose cluster runs on ``aclk``.
     - serious
     - The mix gains ``and3``, ``nor3``, ``and4`` and ``nor4``; the three clusters at the register file
       carry one more ``and3`` and an ``and4`` each and together hold release 1.1's whole list.
     - ``make spare_mapping`` with ``eco/changes/stop_on_fail.txt`` (``runs/21_spare_cells.rst``)
   * - 64
     - The trial ECO could be neither run nor judged as planned: a change synthesized alone comes out in
       other cell types and net names than the routed netlist's, and a trial judged by the frozen check and
       slack alone passes an input left on its tie, swapped multiplexer inputs, an antenna violation or an
       open. Slack >= 0 at 115 MHz is also below the block's +1.0 ns goal.
     - serious
     - The change is written by hand in spare types against named nets, routed without the antenna
       repair, and judged by a whole sign-off of its own configuration at 130 MHz, with equivalence and RTL
       checks against the patched copy, and by its 115 MHz slack against +1.0 ns.
     - ``make eco_signoff`` (``runs/22_metal_eco_trial.rst``)
   * - 65
     - The plan declared the spares to sign-off, which has no entry for them; an allow entry that matches
       no finding fails the structure check.
     - minor
     - Nothing is declared. The spare flops feed only scan inputs, which ``scan_en`` = 0 holds off, and the
       equivalence checks prove the netlist with them in it without listing them: equiv's unproved points
       are none and rtl's are the 56 syndrome registers of release 1.3.
     - the unproved-points lists of the release run and the trial (``runs/22_metal_eco_trial.rst``,
       ``runs/23_release_1_4.rst``)
   * - 66
     - A spare flop on the asynchronous core reset cannot stand in for a port-group register, which resets
       synchronously, and a spare flop on an ungated leaf used for a register of a gated bank needs an
       enable.
     - minor
     - The lane, source-strip and fuse clusters hold a third flop with its reset pin tied high, with an
       ``and2`` and a ``mux2``; the mix counts one ``mux2`` for each flop.
     - ``make spare_report``, cells of each cluster
   * - 67
     - Spares placed after the first global placement, as planned, moved 264 flops by 12 um at most, and
       the tree builder then built 1,902 to 1,978 buffers where release 1.3 has 1,360, up to four levels
       deeper and 0.3 ns later at every register. The other cells came to 729,552 um2 before routing,
       1,448 um2 under their bound. Removing the spares again before the tree left the tree at 1,902, so
       the builder reacts to the small change of the placement.
     - serious
     - The spares go in at the end of the tree stage, behind the tree; the spare flops join ungated leaf
       nets with room and the chains take them ahead of a nearby chain flop.
     - the placements with and without spares (``runs/21_spare_cells.rst``); ``make spare_report``
   * - 68
     - Each tie net had its tie cell's name, which is legal in the database but not in a Verilog netlist:
       sign-off's netlist reader stopped on the first such pair.
     - serious
     - Tie nets are named after their cell with ``_net`` appended.
     - sign-off's structure and frozen checks, which failed on the first candidate
   * - 69
     - The reach aim of 250 um needs 25 clusters, about 11,300 um2, over the spare cap; 22 clusters reach
       every control register within 275.8 um.
     - moderate
     - The aim stays unmet, the 300 um limit is held, and the miss is listed in the README.
     - ``make spare_report`` (reach per unit)
   * - 70
     - A cluster with one spare used is no longer complete in the report's sense, so after a first ECO the
       reach of nearby units can pass 300 um (369 um for the register file with one ``nand2`` of ``regs1``
       used) and the report fails on the ECO's layout.
     - moderate
     - Listed. The report holds the release layout; an ECO's layout is judged by its own sign-off and the
       free spares left.
     - ``tests/cases/spare_bad.tcl`` (spare input on a design net)
   * - 71
     - Keeping the ``clk`` chains within one flop puts three spare flops into chains whose nearest flop is
       over 300 um away (930 um at most), a long scan hop.
     - minor
     - Listed. The hop is timed in both modes by sign-off.
     - the clock stage's log (``spare flop ... chain``)
   * - 72
     - The ECO round's SRAM trim can turn a leaf net into a trunk net, which it gives the wide rule, but it
       routed the changed nets without the route stage's Metal3 to Metal5 range: on release 1.4's first
       layout a 20.6 um trunk net between two trim buffers ran on Metal1.
     - moderate
     - The round gives every net with the wide rule the route stage's layer range, through the same hook,
       before it routes.
     - ``make check_clock`` (trunk width), which failed the first candidate (``runs/23_release_1_4.rst``)
   * - 73
     - A store pin behind its window lost one trim buffer (45 ps) and stayed behind: ``u_image_hi``
       ``A_CLK`` ended 0.289 ns ahead at the fast corner, under 0.30 ns.
     - moderate
     - The round takes out buffers that drive store pins alone, a trim buffer first and then a leaf
       buffer of the tree, until the pin is in its window or the next step would pass it (0.354 ns).
     - ``make check_skew``, which failed the first candidate
   * - 74
     - Holding every wire of the base shorts the pins that the change moves: 13 spare inputs leave four tie
       nets and the old driver's output leaves the count's enable net, and their Metal1, Via1 and Metal2
       pieces still land on those 14 pins, so four tie cells would short to new signals and the old driver
       would fight the spare ``nand2``.
     - serious
     - Before the route, the edit removes the shapes on each leaving pin and, outwards from them, every
       shape that the net's other pins no longer need, on the changeable layers only; every other shape of
       every net stays (``flow/eco_metal.tcl``, ``flow/eco_wires.tcl``).
     - sign-off's LVS and routing checks on the ECO layout; the ECO spare report's check that no used
       spare input is on a tie
   * - 75
     - Holding masks the way the first trial did routes the changed nets whole: eight register outputs and
       the enable net, some from the scheduler to the port registers on the south edge, lose their upper
       wires, and Metal4, Metal5, Via3 and Via4 change.
     - serious
     - Each new connection is a net of its own in a scratch session, routed on Metal1 to Metal3 from its
       pin to a target box on its net's nearest Metal2 or Metal3 wire, with every other wire held as
       special wires; its shapes are then added to the net's wire (``flow/eco_held_route.tcl``,
       ``flow/eco_join.tcl``).
     - sign-off's frozen check with ``layers`` Via3, Metal4, Via4, Metal5, TopVia1 and TopMetal1 in both ECO
       configurations; ``make eco_masks``, which fails on any other layer
   * - 76
     - The new ELEMENTS rule would live only in the patch, and a patch that also edits the documents stops
       applying once the main-line text is corrected, failing the ECO bench and make signoff.
     - serious
     - The specification and the interface describe the count of release 1.5 and, beside it, that of
       release 1.4; the patch holds RTL, model, bench and design file only.
     - the ECO bench in CI of release 1.5 (``make eco_bench``, ``make eco_bench_compare`` at 063f156), which
       applied the patch to a copy of the main line; the main line has carried the patch since release 1.6
   * - 77
     - The base check guarded the DEF, not the base masks: the GDS also depends on the kit's cell and SRAM
       layouts, the layer map and the merge, which no stage input covers, and release 1.4's record kept no
       digest of its GDS.
     - serious
     - ``eco/base_1_4_layers.txt`` holds a digest of every layer of release 1.4's merged GDS (written by
       ``scripts/gds_layer_digest.py``), and ``make base_check`` compares the rebuilt release 1.4 with it and
       with the released DEF's MD5, in make signoff.
     - ``make base_check``, and ``tests/cases/base_bad.py``, with which it fails on one changed layer (both
       at 063f156; they left the main line with release 1.4's base)
   * - 78
     - A spare tie's wire can run straight over a spare input that leaves it: on ``spare_sched0_nor2_1_6``
       the tie's Metal2 stayed over pin ``B``, since the tie's other loads still needed it, and the router
       could reach the pin only through it (a short left in the first held route).
     - serious
     - A tie net of spares that lies wholly on the changeable layers loses its wire and is routed again
       whole with the new connections; a tie net with a shape on a held layer keeps its wire but for the
       leaving pins' pieces.
     - the held route's check of findings on routed nets, which failed the first attempt
       (``runs/24_release_1_5.rst``)
   * - 79
     - The interface gives no AXI read latency, so the bench cannot see the cycle in which
       ``STATUS.stopped`` rises from a read alone.
     - moderate
     - The bench finds each read's sample cycle from ``ELEMENTS``, which release 1.5 counts from the cycle of
       an element's first command, moves its reads one cycle per test over both ``aclk`` phases, and takes
       every register read to be sampled the same number of cycles after its address handshake. On release
       1.4's RTL the same check reads 11 cycles for 7, since ``ELEMENTS`` counts there four cycles earlier.
       From release 1.6 the interface gives the read timing (Register map).
     - ``make bench_late_stop`` in CI, with ``tests/cases/late_stop.patch`` (``STATUS.stopped`` a cycle
       late), on which ``test=stop_on_fail`` fails (``make eco_bench_compare`` in release 1.5)
   * - 80
     - The four-state reset check and the kit-model bench took a design file's RTL paths from its own
       folder, which is the root for ``design.json`` but not for the ECO's design file of the patched
       copy, whose paths are from the root as sign-off reads them: both failed on the ECO layout.
     - moderate
     - Both scripts take the paths from the project's root, as sign-off does.
     - ``make eco_checks`` (``xcheck``, ``bench_kit``), which failed first in the working build
   * - 81
     - ``make eco_power`` in a clean checkout ran before any target had written the patched copy's design
       file, and every power run stopped on it.
     - minor
     - ``eco_power``, ``eco_checks`` and ``eco_handoff`` name ``eco_sources`` as a prerequisite (063f156).
     - the release run (``runs/24_release_1_5.rst``)
   * - 82
     - New clock gates would lose synchronous resets: the collars' BIST pin registers and the controller's
       broadcast registers clear on two edges of the port reset, so a gate enabled by MBIST busy leaves
       BIST_EN high on all 13 macros from an all-ones power-up, and MBIST start loads its clear and hold
       registers on the edge that leaves idle. The SRAM ports' read registers reset the same way.
     - serious
     - A new gate opens on scan_en or the core reset, as the existing ones do, and its enable includes the
       port reset wherever a register behind it takes that reset: the read word of each SRAM port has
       ``capture | ~port_rst_n``. The BIST pin and MBIST registers stay ungated.
     - ``make rtl_equivalence`` against the previous RTL (EQUIVALENT), ``make side_by_side`` (all-ones and
       all-zeros power-up, a core reset in each MBIST state), and ``make side_by_side_bad``, which finds an
       MBIST gate shut in the port reset (``tests/cases/wrong_enable.patch``)
   * - 83
     - A bounded power goal in the sign-off configurations would fail sign-off of a layout whose function
       and timing pass, on an aim that is not a mission target.
     - serious
     - Sign-off records ``power_mw`` as a goal with no bound; ``make power_split`` judges the release's
       aims and prints MISS for each one not met.
     - ``make check_configs`` and the sign-off runs
   * - 84
     - Sign-off's power reading counts a held flop's clock-pin energy twice (23.13 against 12.79 mW on the
       scan flops), so gating savings would be ranked double.
     - moderate
     - The census ranks gating candidates by the router's reading and reports both.
     - ``make clock_census`` (held registers by enable net, both readings)
   * - 85
     - The fanout floor of the tree left out the clock gates that must drive buffers, so the surplus was
       about half the plan's.
     - moderate
     - The census counts the floor level by level with every gate of more than 8 loads driving buffers: on
       release 1.5's layout 1,154 drivers against 1,551, a surplus of 397 (200 at the leaves).
     - ``make clock_census`` (floor rows), ``runs/26_clock_census.rst``
   * - 86
     - Spare flops would find no room on packed leaves, or land on a far leaf after the skew is set.
     - moderate
     - The spare flops join the registers below the trunk end before the lower levels are planned, so each
       lands on a leaf with its neighbours. The spare report fails on a spare flop that shares its leaf
       with anything but registers or sits more than 60 um from its leaf driver.
     - ``make spare_report``, and ``make spare_report_bad``, which moves a spare flop to a far leaf
   * - 87
     - The spare flops took their reset and scan enable from the root nets: on release 1.4 the core reset
       gained 44 loads and 1.2 pF of wire after the tree, and the repair started 0.7 ns worse and rebuilt
       the reset tree.
     - moderate
     - Each spare flop takes ``RESET_B`` and ``SCE`` from the nearest buffered net below the same root with
       the same polarity and room under the fanout limit.
     - the spare stage's log (nets shared), ``runs/25_trace_1_4.rst``
   * - 88
     - The spare stage took any net with a non-buffer load as a leaf, so 25 of release 1.4's 50 spare
       flops hung on nets into clock gates or SRAM clock branches, 0.13 to 0.37 ns early, which cost 24
       hold cells on scan hops and, with three flops on an SRAM's branch, 50 on its inputs.
     - moderate
     - As row 86: the planned leaves hold registers alone.
     - ``make spare_report``, ``runs/25_trace_1_4.rst``
   * - 89
     - A 570 um data net from a size-1 cell lost 0.6 ns of setup when the router laid neighbours beside it
       (release 1.4's worst path, 0.21 ns below release 1.3).
     - moderate
     - The repair after placement buffers every data net longer than 400 um.
     - ``runs/25_trace_1_4.rst``; the path classes of release 1.6
   * - 90
     - The sign-off configurations name ``build/fbist``, so a layout built in another folder was timed by
       the route-timing stage on ``build/fbist``'s database: the ECO round stopped with -7.97 ns against
       sign-off's +0.43 ns.
     - minor
     - Layout trials run in ``build/fbist``; the ECO round's own comparison with sign-off's slack stopped
       the mismatch, as it is meant to.
     - the ECO round's slack comparison
   * - 91
     - Leaves cut by count alone spread up to 400 um in the sparse south strip, and a gate drove four
       registers 200 um apart: 172 register clock pins read over 150 ps of slew at typical, up to 320 ps.
     - serious
     - A leaf group wider than 400 um is cut again, a leaf over 110 ps on the placement estimate is sized
       up, and a gate drives its registers itself only within 60 um.
     - sign-off's clock check, which failed the first layout of the planned tree
   * - 92
     - The SRAM clock trim's ``buf_2`` met a two-port macro's four clock pins, and a branch cell shared by
       two single-port macros ran 800 um: 0.69 ns of slew at slow against the pins' 0.595 ns, and the ECO
       round stopped when it tried to size the ``dont_touch`` trim buffer.
     - moderate
     - The trim inserts ``buf_4``, and each SRAM has a branch cell of its own.
     - sign-off's electrical check on the routed database (route-timing stage)
   * - 93
     - The planned tree lost release 1.5's lead on the registers that capture the flash read data, which sit
       behind the lane gates: the flash input class read +74 / +52 ps at slow / fast.
     - moderate
     - The capture registers are built 70 ps early again, as a latency that the tree builder turns into
       skew.
     - ``make clock_skew_placed``, and ``make check_skew`` on the final layout (-22 / -15 ps)
   * - 94
     - On the planned tree the worst setup path is an image store's read, where the ECO round reads 16 ps
       less than sign-off, over the 15 ps bound of its slack comparison, and the round stopped.
     - minor
     - The bound is 20 ps, with the cause in the script; a gross mismatch (row 90) still stops the round.
     - the ECO round's slack comparison
   * - 95
     - The first candidate drew 0.5 mW more than release 1.5 in MBIST: with most gates shut, the part of
       the tree that runs anyway (332 gate clock pins and the builder's buffers over them) was larger than
       release 1.5's.
     - minor
     - A gate is copied only where its leaves spread over 600 um (80 copies, 259 gates), and the flash
       capture lead is 45 ps: MBIST 60.93 mW at 115 MHz. A single gate with boosters met MBIST too but
       put the workload's clock network over its bound.
     - ``make power_mbist`` at both grades (``runs/27_release_1_6_tree.rst``, ``runs/28_release_1_6.rst``)
   * - 96
     - In the square, the main outline's TopMetal1 pattern puts its pairs at W/60 = 31.8 um. Each tap's
       20 um straps, 40 um apart, then cover the 4 um straps of the pairs beside it, a VDD to VSS short at
       every tap column. Its lane band straps end at 211 um, 60 um under the top of the square's taller
       lane band.
     - serious
     - The square's pattern is drawn again from the spacing rules: 8 um pairs at W/60, a 3 um pair in each
       tap pair's gap, 5.4 um pairs beside the tap pairs, and no band straps, since no Metal1 rail runs
       more than 37.6 um between via stacks of its net (Floorplan and power grid, Square outline).
     - the floorplan check's tm1_spacing, seen to fail on ``tm1_w60`` (20 overlapping pairs), sign-off's
       DRC and LVS on the square, and our EM check at 130 MHz at the fast corner
   * - 97
     - An image row over the whole width puts ``u_image_hi`` over the keep-out, and 188 of its 348 signal
       pins face south onto it, with no row in front of them for the registers that take its read data.
     - serious
     - The source strip runs on under the whole image row and keeps at least 80 um of rows above the
       keep-out, so the image row stands at 461.16 um.
     - the floorplan check's macro_pins, seen to fail on ``macro_faces_keepout`` (``u_image_hi`` at
       y = 383.0 um, 188 pins), the first global route, and sign-off's timing of ``u_image_hi``'s read
       data at 130 MHz
   * - 98
     - A square sign-off configuration that repeats the main one takes its power sources from the main
       layout's taps, so the square's drop and currents would be solved from points where it has no tap.
       The activity configuration repeats them too.
     - serious
     - Each outline has its own sign-off and activity configurations, and each lists the taps of its own
       outline file as sources.
     - ``make check_configs`` and ``make check_configs_bad`` (the square configuration with the main
       layout's taps, which fails on the sources), sign-off's IR on ``fbist-square``, and our EM check,
       whose tap currents must add up to the power over the supply voltage within 1%
   * - 99
     - The plan held the block to the specification's 2% per rail, but the chip's own grid takes 1.4% of
       the supply up to the taps, and the two drops add.
     - serious
     - The block keeps 0.6% at 1.25 times the 130 MHz workload, 0.48% at its own power at the typical
       corner. The straps stay as the pattern gives them.
     - ``make check_ir_share`` in make signoff and ``make check_ir_share_bad`` (the drop set to 0.50%,
       which fails), and the tap table in the integration notes
   * - 100
     - The main layout's pin code rounds the pitch down to whole sites, so it packs the square's 769 south
       pins at 1.44 um into 1,106 um of the 1,384 um span, and the compares of lanes 0 and 3 reach about
       150 um past the ends of the pin row.
     - serious
     - Each pin stands on the Metal2 track nearest an even spread over the whole span (gaps of 1.44 and
       1.92 um), and each lane's compare is held behind its bank's pins while the placer goes on.
     - the floorplan check's south_pins, seen to fail on ``square_site_pitch``, its lane_behind_bank, and
       the first global route
   * - 101
     - The program stores and the code table stacked in the 482 um corridor between the logger columns
       left two gaps of 32.5 um beside them: at the first global route 543 nets had to cross y = 1368 um
       over 219 tracks, congestion reached 202%, and the overflow summed over the gcell edges came to 7,453.
     - moderate
     - The program stores hang under the columns' inner corners with their pins south, and the code table
       alone stands at the head of the corridor.
     - the square's first global route (no overflow, tightest area 98%) and the floorplan check's
       macro_arrangement for the square outline
   * - 102
     - Placement regions held each lane's compare cone behind its bank, but the placer placed each region
       as a problem of its own: 5,031,614 um of wire against 4,306,620 um, a total overflow of 7,636
       against 1,895, and setup +0.102 against +0.513 ns, with hold at -0.840 ns after the repair.
     - moderate
     - After the global placement the cones are moved behind their banks and held while the placer goes
       on from the present places, then released: 4,379,685 um, 1,686 edges, +1.115 ns.
     - lane_behind_bank on the placed square and the first global route
   * - 103
     - The grid stops 2 um short of the keep-out, and the Metal1 rail along its top edge with it, so the
       row above the keep-out had no supply rail east of the keep-out's west edge: a trial placement put
       4 cells there, cut off from VDD.
     - moderate
     - The first row above the keep-out is cut east of x = 1425.12 um as well.
     - the placement stage's supply check (``check_power_grid``), which stopped the trial
   * - 104
     - The grid generator drops a TopMetal1 strap without a message when it comes within about 3.5 um of
       one drawn before it (dropped at 2.0 to 3.0 um, kept at 3.6 um), so a pattern that meets the rule's
       1.64 um can lose straps.
     - moderate
     - The pattern keeps 3.6 um between straps, and stops with an error on any space under that.
     - tm1_spacing, the pattern's own stop on a space under 3.6 um, and the 126 TopMetal1 straps counted
       in the DEF
   * - 105
     - Sign-off's capacitance check listed a copy of ``u_image_lo``'s read-word gate driving 303 fF against
       300 fF in one trial, and the ECO round stopped, since the kit has one clock gate size
       (``sg13g2_slgcp_1``) and the round could only size a driver up.
     - minor
     - The round copies such a gate, with the same clock, enable and test enable, and moves the far half of
       its loads along the longer axis of their spread to the copy, whose net keeps the wide rule.
     - the ECO round on the square
   * - 106
     - On the square, the setup repair after the tree hung the first stage of ``u_axi_reset`` on the
       ``axi_rst_n`` port's net beside the port buffer, to cut the 1,100 um from the north pin, and sign-off's
       electrical check failed ``port_buffers``.
     - moderate
     - After the repair after the tree and after the ECO round's repairs, any load on an input port's net
       beside its one buffer moves behind the buffer (``keep_port_buffers`` in ``flow/setup.tcl``). The main
       layout has no such load and is unchanged.
     - sign-off's ``port_buffers`` item on the square, both grades
   * - 107
     - The square's stores in the columns and the image and program stores ran up to 0.50 ns ahead of their
       launchers at the fast corner on sign-off's extraction, and the ECO round's one ``buf_2`` (47 to 59 ps)
       left ten clock pins over the 0.40 ns top of the window.
     - moderate
     - The round puts a chain in front of a store, as many buffers as bring the middle of the store's pins'
       advances nearest the window's middle, never taking a pin below 0.30 ns. Each net between two chain
       buffers takes the wide rule.
     - ``make check_skew`` on the square (SRAM clock pins 0.30 to 0.40 ns ahead at fast)
   * - 108
     - With the north pins 20 um east of the west column, the ``aclk`` port buffer, centred under its pin, was
       pushed 1 um east by the column's halo, and the port net's narrow stretch at the pin came to 5.4 um,
       over the 5 um that the trunk check takes as pin access.
     - minor
     - The square's ``aclk`` and ``axi_rst_n`` pins stand 40 um east of the column, as in the main layout, and
       the test pins 30 um east of those.
     - ``make check_clock`` (trunk width) on the square
   * - 109
     - At the end of every test ``STATUS`` read 0x00 (0x80 after a stop) for one cycle: the scheduler drops
       ``busy`` as it pulses ``done``, and the register file took the pulse into its sticky bit an edge
       later. With all banks, ``ADDR_RANGE`` 32E032DD and one READ element, the read with its handshake
       13 edges after the last command hit that cycle. A driver that polls until busy is 0 and then tests
       done takes a finished test for one that never ran. MBIST's two bits are built the same way.
     - major
     - The register file ORs each unit's done pulse into ``STATUS.done`` and ``STATUS.mbist_done`` beside
       the sticky bits.
     - test=stop_on_fail (STATUS read back to back at four ``aclk`` offsets after an END, an abort and a
       stop); test=mbist reads the same around MBIST's end, where no read can sample the gap
   * - 110
     - With ``rst_n`` falling in the cycle after an ``aclk`` edge E and a read offered in the same cycle, the
       slave raised ``s_axi_arready`` at E + 2 and took the read at E + 4, the edge at which the core reset
       takes hold, and answered SLVERR. Its notice came from the synchronizer's second stage, two ``clk``
       edges ahead of the core reset, and an ``aclk`` register can need both of them to see it.
     - major
     - The notice comes from a fifth flop that samples ``rst_n`` beside the synchronizer's first stage,
       three edges ahead, so the readies close at least one edge before the core reset takes hold.
     - a monitor in every run (no AW, W or AR handshake from the fourth ``clk`` edge after ``rst_n`` falls
       to the fourth after it rises); test=reset_core offers a read and a write of PULSE as ``rst_n``
       falls on either ``clk`` phase
   * - 111
     - An abort during the counter clear ended the test after the 16-cycle drain while the loggers' 256-cycle
       clear ran on. ``STATUS.busy`` fell, a column-count write was answered OKAY and the clear dropped it,
       and reads returned the last test's counts until the clear reached them.
     - major
     - The scheduler's drain also waits for the loggers' ready, so an aborted test ends once the clear is
       complete.
     - test=stop_on_fail (abort at start + 8, busy checked until the clear ends, then a write and two reads
       of bank 0 column F8)
   * - 112
     - The hand-off abstract closed Metal1 to TopMetal1 over the fuse keep-out, so the chip could not place
       the fuse bank there, and the reading check passed only on a closed corner. Once the check looked at
       the flattened GDS too, it found the block itself drawing into the keep-out: cell wells and implants
       0.24 um past the rows' ends, and in the main outline the first row above the keep-out with its
       Metal1 rail straddling the edge, and the die boundary over the corner.
     - major
     - The abstract is cut back to the keep-out and gives the outline on OVERLAP. The rows stop a site
       short of the keep-out, the main outline cuts the row above it as the square does, and the GDS draws
       the die boundary without the keep-out.
     - ``abstract_keepout`` of the hand-off's reading check (any obstruction, pin or shape of any layer in
       the keep-out, and the OVERLAP outline) on both outlines; ``make handoff_bad``
   * - 113
     - The reset crossings' reasons in all six sign-off configurations gave three-stage synchronizers,
       where both have four.
     - minor
     - The reasons give four stages and the slave's notice register on the first.
     - ``check_configs`` (the six configurations alike)
   * - 114
     - With the rows stopping short of the keep-out, the placement moved logger 3's registers and the fuse
       port's 346.5 um and 330.7 um from the nearest complete spare cluster on the main layout, and 394.8
       um and 361.8 um on the square, over the 300 um limit: the places came from earlier placements.
     - moderate
     - The main outline's clusters move one at a time off the Metal3-5 bins that the routing fills to
       half a layer (``make spare_moves``, eight clusters); the square's list is written again from the
       new placement (``make spare_places``).
     - ``make spare_report`` on both outlines (reach within 300 um)
   * - 115
     - Clock gates that fed three to eight leaves themselves read 0.45 to 0.99 ns of slew at their output
       at the slow corner on sign-off's parasitics (1.23 ns on the square), so their registers came 70 to
       110 ps later against the clock's mean at slow than at fast. The flash capture class, behind the
       lane gates, read -33 ps at slow on release 1.8's square and -44 ps at fast on the main layout once
       the spare places changed; each new capture lead gave a new tree, and the slow-to-fast gap of the
       class moved between 40 and 59 ps.
     - moderate
     - A gate with more than two leaves drives them through an ``sg13g2_buf_8`` beside it, after the gate,
       and each outline file sets its capture lead.
     - ``make check_skew`` on both outlines (flash input to ``clk`` class within 30 ps at both corners)
   * - 116
     - On the square, bank 2's column store read 0.447 ns ahead at ``A_CLK`` and 0.505 to 0.508 ns at its
       other three clock pins. One ``buf_2`` (98 ps) in front of all four left three of them 0.409 to
       0.412 ns ahead at sign-off, and two would have put ``A_CLK`` under 0.30 ns.
     - minor
     - The ECO round splits a store's pins that lie over 50 ps apart into chains of their own and tries
       slower cells in a chain's last place.
     - ``make check_skew`` on the square (SRAM clock pins 0.30 to 0.40 ns ahead at fast)
   * - 117
     - The notice's flop sampled ``rst_n`` on the rising edge beside the synchronizer's first stage. A fall
       of ``rst_n`` close before an edge can reach the two on different edges, through their own input
       wires and setup windows or by either resolving a metastable sample either way. With stage 1 taking
       the fall at E + 1 after an ``aclk`` edge E and the notice at E + 2, the slave still saw an open core
       at E + 2, and a read offered as ``rst_n`` fell was taken at E + 4, the edge at which the core reset
       takes hold, and answered SLVERR.
     - major
     - The notice's flop samples ``rst_n`` on the falling edge of ``clk``. A change of ``rst_n`` can come
       close to one of the two edges only, so the notice takes a fall no later than half a cycle after
       stage 1, whichever way either flop resolves it, and the slave's ``aclk`` register sees it at most
       two edges after stage 1.
     - ``make bench_notice`` (test=reset_core with a model in which a flop that samples a change of
       ``rst_n`` within 1 ns keeps its old value, with stage 1 and the notice late in turn; it fails with
       the notice late on a copy that samples on the rising edge); test=reset_core offers a read and a
       write of PULSE as ``rst_n`` falls 0.6, -0.4, 0.95, 0.45 and -0.05 ``clk`` periods from an ``aclk``
       edge
   * - 118
     - On the square outline's first tree of release 1.10 the flash input class read 65 ps (slow) and
       25 ps (fast) ahead of the ``clk`` mean on sign-off's parasitics. The tree builder delivered the
       capture lead unevenly between the lanes (21 to 117 ps ahead at slow), and 40 ps of lead in place
       of 57 moved the class by 2 ps. A leaf north of ``u_image_lo`` also held one register south of it;
       its net ran 1,300 um round the store, and once the repair round after routing split it, the
       router wrote most of the net at default width, which failed the trunk check.
     - moderate
     - The ECO round (``flow/eco.tcl``) puts a buffer in front of the clock pin of the lane gate whose
       capture registers run earliest, one gate at a time, until the class's mean at the slow corner
       on sign-off's parasitics reaches the outline file's floor (square only). On the square a leaf
       group with registers on opposite sides of a macro is cut again (``flow/clock_tree.tcl``).
     - ``make check_skew OUTLINE=square`` (flash input to ``clk`` class within 30 ps at both corners)
       and ``make check_clock OUTLINE=square`` (trunk widths)
   * - 119
     - With the capture trim the square's cells other than spares came to 731,356 um2, over the
       731,000 um2 limit, though the whole stayed within the 742,000 um2 goal. On global routes the
       setup repair resized 816 cells and added 357 buffers with no end failing its margin.
     - moderate
     - The square's outline file sets ``setup_repair_failing_only``, and ``flow/route.tcl`` then runs that
       repair only when an end fails its 50 ps margin (728,117 um2 in release 1.10's sign-off). The main
       layout keeps the repair as signed off.
     - ``make spare_report OUTLINE=square`` (other cells at most 731,000 um2) and sign-off's slack check
       at both grades
