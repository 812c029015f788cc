Sign-off
========

fbist is signed off by the installed sign-off command, configured in ``signoff/fbist.toml``, and by a few
short checks of our own for the targets that the command does not measure. Each of our checks reads the
files that the flow or the sign-off command has already written, prints its figures, and exits with 0
when it passes, 1 on a miss and 2 when it cannot run (a missing file, a missing section, a line it cannot
read or a time-out). A check that cannot run fails the sign-off like a miss. Each one has a generator of a
bad input in ``tests/cases/`` and has been seen to fail on it.

Checks of our own
-----------------

.. list-table::
   :header-rows: 1

   * - check
     - script
     - limit
     - reads
   * - scan flush
     - ``scripts/scan_flush.py`` with ``tests/scan/scan_flush_tb.sv``
     - every chain as long as listed, every bit intact, flash commands idle and ``fuse_valid`` low in every
       shift cycle
     - layout netlist, ``scan_chains_final.txt``, ``scan_order_final.txt``, the kit's cell and SRAM models
   * - reset with unknown start
     - ``scripts/xcheck.py`` with ``tests/xcheck/xcheck_tb.sv``
     - no control output unknown from the end of reset for 600 ``clk`` cycles
     - RTL from ``design.json``, or a netlist, and the kit's models
   * - electromigration
     - ``scripts/check_em.py``
     - 42% of the technology LEF's DC limit at 1.25 times the current (70% of the derated limit); the tap
       currents must add up to the power over the supply within 1%
     - sign-off's ``ir/NET.current.csv``, ``NET.voltage.csv`` and ``NET.log`` for both rails, its
       ``report.json``, the DEF that it judged, the LEFs
   * - clock trunk width
     - ``scripts/check_clock.tcl``
     - every trunk net double width on Metal3 to Metal5
     - routed database or DEF
   * - insertion delay
     - ``scripts/check_clock.tcl``, once for each corner
     - mean ``aclk`` and ``clk`` register arrival within 100 ps, slow and fast
     - routed database or DEF, its SPEF, the Liberty of one corner
   * - utilization
     - ``scripts/check_utilization.tcl``
     - 52% +/- 3 points at the floorplan, reported at the end
     - database or DEF after the scan swap and the grid, then the final one
   * - hold cells
     - ``scripts/hold_census.tcl`` (``make check_hold_cells``)
     - at most 1,000 cells named ``hold*`` in the final layout
     - final database, sign-off's SPEF of each corner
   * - clock skew by design
     - ``scripts/clock_skew.tcl`` (``make check_skew``)
     - mean nominal skew of each ``clk`` to ``clk`` class within 30 ps at the slow and fast corners (the
       flash input class against sign-off's port reference), every SRAM clock pin 0.30 to 0.40 ns ahead of
       its launchers at the fast corner
     - final database, sign-off's SPEF and constraints of each corner
   * - configurations of one layout
     - ``scripts/config_compare.py`` (``make check_configs``, also in CI)
     - ``signoff/fbist_130.toml`` and ``signoff/fbist_activity.toml`` repeat ``signoff/fbist.toml`` but
       for their names, variables, the functional mode's period, the power workload and (130 MHz) the
       goals
     - the three configurations
   * - electromigration at 130 MHz
     - ``scripts/check_em.py`` (``make check_em_130``, ``make check_em_130_fast``)
     - as above, at 1.25 times the 130 MHz workload, typical and fast corners
     - the 130 MHz sign-off's ``ir`` folder (typical); a power and drop run at the fast corner
       (``make power_read POWER_GRADE=130 POWER_CORNER=fast_1p32V_m40C``)
   * - spare cells
     - ``scripts/spare_report.tcl`` (``make spare_report``)
     - ties of at most 8 loads, every free spare input on a tie of its cluster, spare flops on an ungated
       clock, on a leaf of registers alone within 60 um of its driver, and in a chain, ``clk`` chains
       within one flop, reach at most 300 um, spares at most 11,000 um2 and other cells at most 731,000
       um2, together equal to the utilization check's cell area
     - final database, the cluster list of ``flow/spares.tcl``, the utilization check's report
   * - paper mapping of known changes
     - ``scripts/spare_mapping.py`` (``make spare_mapping``)
     - every cell of each list in ``eco/changes`` on a free spare of its type within 300 um
     - the spare report's listing
   * - clock census
     - ``scripts/clock_census.tcl`` and ``scripts/clock_census.py`` (``make clock_census``)
     - no limit: the tree by level with its floor, each gate with its enable's share of the workload, and
       the registers that hold ungated; it fails when the two readings hold different trees or sign-off's
       clock power does not add up (bad inputs: ``make clock_census_bad``)
     - final database and sign-off's folder; after the tree stage the database alone, on placement
       estimates
   * - previous and new RTL side by side
     - ``scripts/side_by_side.py`` (``make side_by_side``)
     - every register of both copies equal after every ``clk`` edge over the whole run list, from an
       unknown, an all-ones and an all-zeros power-up and with a core reset in each MBIST state (bad input:
       ``tests/cases/wrong_enable.patch``, ``make side_by_side_bad``)
     - the RTL of a commit and of the working tree, the locked bench
   * - skew after the tree stage
     - ``scripts/clock_skew.tcl`` with ``ESTIMATE=placement`` (``make clock_skew_placed``)
     - as the skew row above, on the placement estimate, with port classes from the session's own reference
     - the repaired database after the tree
   * - abstract against an earlier release
     - ``scripts/lef_compare.py`` (in ``make views_compare``)
     - size, every pin and its shapes equal; antenna figures and obstructions counted, not judged (bad
       input: ``make lef_compare_bad``, one pin shape moved by 20 nm)
     - both hand-off LEFs
   * - spares on an ECO layout
     - ``scripts/spare_report.tcl`` with ``SPARE_MODE=eco`` (in ``make eco_checks``)
     - every used spare's inputs off the ties, every free spare's on them, ties of at most 8 loads, spare
       flops on the tree and in a chain; lists used and free spares and the reach per type
     - the ECO's final database
   * - the ECO's masks
     - ``scripts/gds_mask_diff.py`` (``make eco_masks``)
     - no layer but the drawn Metal1 to Metal3, Via1 and Via2 differs from the base's
     - both merged GDS files
   * - the ECO's join
     - ``flow/eco_join.tcl``, in the ECO stage
     - no cell added, removed, resized or moved; the changed nets' shapes on held layers as at the start;
       each joined wire's shapes equal to the old ones and the route's; no antenna violation
     - the edit's database and the held route's shapes

``make signoff`` runs both configurations and then these checks. The last three rows belong to a
metal-only ECO (``eco/eco.mk``), which ``make eco_signoff`` and ``make eco_checks`` run on its own layout;
they last ran on release 1.5 at 063f156, where each had its bad input (``make spare_eco_bad``, ``make
eco_join_bad``, ``make eco_masks ECO_MASKS=...`` with a shorter list). The bench's check of the cycle in
which ``STATUS.stopped`` rises fails on ``tests/cases/late_stop.patch`` (``make bench_late_stop``, in CI). Of the figures that depend on the
period, the drop is sign-off's at each grade and EM is ours at each grade; the trunk width, insertion
delay, hold cells and skew are figures of the one layout and its parasitics, which do not change with the
period, so they are measured once. The configuration check failed when the 130 MHz file's goals were
left in the comparison (the goal lists differ), which is what it is for. ``make path_classes`` and ``make
gate_checks`` report setup by path class and at the clock gates' enables at either grade; they judge
nothing.

Scan flush
~~~~~~~~~~

The testbench holds ``test_mode`` and ``scan_en`` at 1 and both resets released, and runs ``clk`` and
``aclk`` together at 40 ns. It shifts random bits into all 16 chains at once for the longest chain's length
plus 128 cycles, changing the inputs and sampling ``scan_out`` at the falling edge. Every register starts
unknown, so the first known bit at a chain's output comes exactly its length after the first input bit.
The bench finds the delay at which each output repeats its input and compares it with the listing, counts
wrong bits after that delay, and checks all ``flashN_cmd`` and ``fuse_valid`` in every cycle and on every
change between samples. Before the simulation, the script follows each chain through the netlist from
``scan_in`` to ``scan_out`` (through buffers and pairs of inverters) and compares it with
``scan_order.txt``, which names the flop that breaks a chain.

The simulation runs in four states with the kit's cell and SRAM models, read from the PDK and never
copied, and without specify blocks. In a zero-delay simulation a flop behind a clock gate or a clock tree
can take the new value of a flop on the ungated clock and lose a bit. Our simulator orders these events
correctly on the placed and on a routed netlist. Icarus Verilog loses the bit in a two-flop case and is
not used. The generator ``tests/cases/scan_break.py`` rewires one flop of chain 5 to shift from two places
up its chain.

Reset with unknown start
~~~~~~~~~~~~~~~~~~~~~~~~

The testbench starts with every register unknown and no random start state. It runs ``clk`` at 8.695 ns
and ``aclk`` at half that rate with its rising edges on ``clk``'s, holds ``rst_n`` and ``axi_rst_n`` low for
their minimum length (8 ``clk`` cycles, 4 ``aclk`` cycles) and releases both. From then on it checks in
every ``clk`` cycle that these outputs are neither X nor Z:

* every ``flashN_cmd``, ``flashN_addr`` and ``flashN_margin``, and ``fuse_valid``;
* ``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``, ``s_axi_arready`` and ``s_axi_rvalid``;
* ``s_axi_rdata`` and ``s_axi_rresp`` while ``s_axi_rvalid`` is 1, ``s_axi_bresp`` while ``s_axi_bvalid``
  is 1, ``fuse_data`` while ``fuse_valid`` is 1, and ``flash_wdata`` while a bank has a program command.

To give the qualified outputs something to carry, the bench reads every register of the map, writes two of
them and reads one back, and reads an unmapped address. It leaves the memory windows alone, because the
memories are not reset. A handshake that does not finish within 200 ``aclk`` cycles fails the check.
The design's assertions are off until the resets are released, since their own reset comes through the
synchronizers, which start unknown. The same bench runs on the RTL and on any netlist. The generator
``tests/cases/xcheck_no_reset.py`` writes a copy of the RTL in which ``bvalid_q`` of the AXI slave has no
reset.

Electromigration
~~~~~~~~~~~~~~~~

The sign-off command's IR check writes one row for each resistor of the supply network: the layer and
place of both of its nodes, and its current in amperes. The rows name no width and no cut count, so the
script takes them from the special wires and vias of the DEF. A wire resistor gets the narrow side of the
widest special wire that holds both of its nodes. A via resistor is given to the nearest via array of its
two layers that holds one of its nodes, because the simulator ties an array to the nearest node of each
layer. The currents of one array are added and split evenly among its cuts.

Every current is scaled by 1.25 and held to 42% of the LEF's ``DCCURRENTDENSITY`` (70% of a limit derated
to 60% for a 150 C junction). The LEF gives current per um of width on the metal layers and, for IHP,
current per cut on the via layers, as the SG13G2 Process Specification states in its section on maximum
current densities.

.. list-table::
   :header-rows: 1

   * - layer
     - LEF limit
     - our limit
   * - Metal1
     - 1 mA/um
     - 0.42 mA/um
   * - Metal2 to Metal5
     - 2 mA/um
     - 0.84 mA/um
   * - TopMetal1
     - 15 mA/um
     - 6.3 mA/um
   * - Via1 to Via4
     - 0.4 mA a cut
     - 0.168 mA a cut
   * - TopVia1
     - 1.4 mA a cut
     - 0.588 mA a cut

The script prints the worst figure of each layer as a share of its limit, with its place. Resistors that
lie on no special wire are the metal of the macros' supply pins on Metal4 and of the cells' supply pins
on Metal1. They are counted and their largest current is printed, but they are not judged, since that
metal belongs to the macro or the cell. A resistor that lies on neither fails the check as unreadable, and
so does a via resistor that meets no via of the DEF. The generator ``tests/cases/em_bad.py`` doubles every
current of a real run, or adds a row with a missing field.

Clock trunks and insertion delay
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A trunk net is a clock net from a clock port down to the last buffer level: every net that drives a
buffer, an inverter or a clock gate. The others, which drive only registers and macros, are leaf nets. A
trunk net passes when it carries a non-default rule whose width on Metal3 to Metal5 is at least twice the
layer's default, and when its routed wire on those layers is that wide. The router tapers to the default
width at the pins, so a narrow segment of up to 5 um, or a segment below Metal3 of up to 5 um, is taken as
pin access. Every longer one is reported with its net. A layout that is not routed fails unless
``ROUTED=0`` is set, and then only the rule is checked.

The insertion delay is measured in one session for each corner, loading only that corner's Liberty. Both
clocks are defined at their ports and propagated, with ``test_mode`` and ``scan_en`` at 0 and no derate.
The script reads the SPEF when one is given and estimates the wires from the placement otherwise. It
averages the clock arrival over the clock pins of each clock's flip-flops, leaving out clock gates and
macros, and fails when the means of ``aclk`` and ``clk`` differ by more than 100 ps. The generator
``tests/cases/clock_bad.py`` drops the wide rule from the ``aclk`` port net in a DEF, or multiplies the
capacitance of the ``aclk`` trunk nets in a SPEF by 5.

Utilization
~~~~~~~~~~~

Our utilization is the standard-cell area (fill, decap and tap cells left out) plus the macro area, over
the core less the part of the keep-out inside it. The keep-out is read from the database: it is the
placement blockage of its own, not a macro halo, at the die's south-east corner. Sign-off's
``utilisation_pct`` divides cells, taps and macros by the whole core, and both are printed. The floorplan
figure is taken after the scan swap and the grid (``3_pdn``), so the flops count at their scan size, and it
must lie within 52% +/- 3 points. The figure of the final layout is reported only. The generator
``tests/cases/utilization_bad.py`` removes the northmost tenth of the rows from a DEF.

Hold cells and clock skew
~~~~~~~~~~~~~~~~~~~~~~~~~

The census counts the cells named ``hold*`` that the hold repairs insert, follows each forward to the
endpoints that it pads, and times the worst hold path into every endpoint at the fast corner with sign-off's
SPEF (``runs/12_hold_census.rst`` describes the classes). With ``MAX_HOLD_CELLS`` set it fails on more cells
than that, after writing its report. It fails to run on a missing or empty SPEF, or on a hold cell whose
net the SPEF does not annotate.

``scripts/clock_skew.tcl`` takes the worst hold path into every timed flop ``D`` and ``SCD`` pin and its
launch and capture clock arrivals, and reports each endpoint class at the slow and fast corners. The limit
is on the nominal skew (both arrivals halfway between early and late), since the OCV spread that the check
adds is the analysis's and no tree removes it (``doc/flow.rst``, section Skew by design). The SRAM advance
is the mean halfway arrival of the flops that launch into a port's inputs less the port's clock pin
arrival. The report also gives the worst SRAM hold and setup slack in and out, and each gated branch of
``u_regs`` against ``aclk``. A port class counts from the reference register that sign-off's constraints
name for the mode and corner (``effective.sdc`` in the timing folders beside the SPEF files), since the
script's own session, which holds every corner, picks another (``doc/flow.rst``, section Skew by design);
the report lists both. The script fails to run on a missing SPEF, a clock net without extracted
capacitance, missing sign-off constraints, or constraints that name more than one reference register for
a clock's ports.

Both were seen to fail on release 1.0's layout, which a build of 4545674 or c1ce3d9 gives:
``make check_hold_cells`` with 2,358 cells, and ``make check_skew`` with 44 limits missed (the flash input
class at +59 ps at the slow corner and every SRAM clock pin 85 to 211 ps ahead at the fast corner; that
figure counts from the script's own reference register of the time). The check of sign-off's reference
was seen to fail to run on a sign-off folder without timing folders and on constraints edited to name two
``clk`` references (``runs/19_release_1_3_skew.rst``); release 1.3's first layout fails the SRAM window
with it (two pins).

What these checks leave out
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The scan flush shifts only. It does not capture, and it does not check the scan timing, which sign-off
  does in the ``shift`` mode.
* The reset check covers the outputs named above over one short run with idle flash and fuse inputs.
  It does not start a test or MBIST, which read memories that hold no reset value.
* The EM check trusts the even share of an array's current among its cuts, and it does not judge the
  supply pins inside the macros and cells.
* The trunk check takes up to 5 um a segment as pin access, whatever the layer.

Mutants
-------

The sign-off command draws 30 mutants over all modules and 20 more in control logic from the RTL as it
reads it, each a single bit inverted or stuck, or a lost reset, and counts one as caught when a bench
run fails or hangs. The draw is a function of each expression's own text and of the seed, so the frozen
RTL gives the same mutants under the same numbers at every run. A mutant that a proof shows to change no
output is replaced, and so is one that changes only a macro's pins while it is idle, reads that no
output uses, or one address bit at every access. One that is undecided after about a minute stays a
survivor. The mutated copy holds every mutant behind a select that the run's ``+signoff_mutant=N`` sets,
so one survivor can be run again alone with the command line beside its log.

The figures below come from ``signoff run signoff/fbist.toml --only lock,design,bench,coverage,mutants``
on the RTL in which ``test_mode`` holds the macro enables low, with its output in ``build/tb_bench2``.
Lock, design, bench and coverage passed in the same run.

.. list-table::
   :header-rows: 1

   * - draw
     - caught
     - bar
     - figure
   * - all modules
     - 29 of 30
     - 26
     - 96.7%
   * - control logic
     - 19 of 20
     - 14
     - 95.0%

Two more mutants over all modules and one in control logic were proved equivalent, and one over all
modules was set aside. All four were replaced in the draw.

Holding the macro enables low in test mode changed the text of the SRAM wrappers and moved the draw, so
numbers 12 to 18 now name other mutants than in earlier runs. The table lists every mutant that
survived a run, with the test that now catches it or the reason that none can. Two survivors of the
earlier draw are no longer drawn, and they are listed by their change.

.. list-table::
   :header-rows: 1

   * - number
     - change
     - answer
   * - 12
     - ``~test_mode`` stuck at 1 in the port A BIST enable of ``g_bank[0].u_log``
     - caught by the ``scan_shift`` run, which writes the memories in test mode
   * - 14
     - ``test_mode`` stuck at 0 in the BIST enable of ``u_prog_odd``
     - caught by the same check
   * - 17
     - ``~test_mode`` stuck at 1 in the functional enable of ``u_image_lo``
     - caught by the same check
   * - 21 (22 from release 1.5's draw on)
     - ``g_lane[1].u_lane.element_d4`` never reset
     - equivalent, shown below
   * - 92 (94 from release 1.6's draw, after the SRAM read-word gates, and 95 from release 1.8's)
     - ``u_mbist.done_q`` never reset
     - equivalent under the minimum reset length, shown below
   * - 106
     - ``u_background.gates_open`` stuck at 0
     - caught by the ``scan_shift`` run, which compares ``flash_wdata`` with the model in every shift cycle
   * - earlier draw
     - ``u_code.u_port.addr_q[6]`` inverted at ``A_ADDR`` of the code table macro
     - caught by the ``mbist`` run, which now also gives ``u_code`` a stuck bit
   * - earlier draw
     - clock inverted at ``A_BIST_CLK`` of ``u_prog_odd``
     - caught by the SRAM model's clock check, from the first clock edges of every run

Macro enables in test mode (12, 14, 17)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every macro enable, functional and BIST, is held low while ``test_mode`` is high. A mutant that drops
this gate on one enable shows only when the logic behind that enable starts an access in test mode,
which no run did before. The ``scan_shift`` run now does so at the functional clock rate, with
``test_mode`` high and ``scan_en`` low as in a capture cycle. It writes the complement of known words
into the program, code, image and counter windows and then runs a whole MBIST, whose result it does not
judge. After ``test_mode`` falls it reads back every one of these words:

* the program words of the test, and the last two words of the program window, so that the odd store
  is covered even by a one-word program
* the code table of the test
* image rows 0 and 511, all four slices
* the first eight counts of every bank
* every log record of the test

MBIST start clears the log counts, and a log entry at or above its count keeps its contents, so the
records can still be read. Each mutant lets one macro take the writes, and the first word that it
changed fails the run:

.. code-block:: text

   12:  test mode: log 0 record 0 at 8000 reads 00000000, expected 0200013f
   14:  test mode: program word 1023 at 1ffc reads 00000000, expected 5ac303ff
   17:  test mode: image row 0 slice 0 at 4000 reads 3ca5ffff, expected c35a0000

The netlists of the layouts before this gating fail the check, as they should. Sign-off's gate-level
check passed all 24 runs on the synthesized and final netlists of a trial layout of 7cf87c2, the first
with the gating.

Background clock gates stuck closed (106)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``gates_open`` drives the test enable of the two gates in front of ``expected_word`` and
``flash_wdata``. Its reset term does nothing that the registers lack without it, since
``expected_word`` has an asynchronous reset and the ``flash_wdata`` gate already opens for its
synchronous one:

.. code-block:: systemverilog

   .enable (valid_d3 | ~port_rst_n),

Its ``scan_en`` term makes the gates pass the clock while ``scan_en`` is high, as the specification asks
of every clock gate. Both registers then load the generator's word in every shift cycle. With the term
stuck at 0 they keep the word of the last command.

The ``scan_shift`` run makes the difference visible at ``flash_wdata``. Its short test ends on an
ascending LFSR read, which leaves the generator at ``ADDR_LAST``, and the bench then writes a new
``LFSR_SEED``. No command follows, so the gates stay closed and ``flash_wdata`` must still carry the
last read's word. From the second shift edge on, ``flash_wdata`` must equal the model's word for the
same template and address under the new seed. The seed is the last bus write before the shift, because
``scan_en`` also opens the gates of the configuration registers, which then load the last write data.
The mutant keeps the old word:

.. code-block:: text

   scan_shift: flash_wdata 05ff52721fd43fc4e432e4a96229891f99c in shift cycle 1, expected the
   generator's word 006488e8314fe55ecaa93e334cb25385b75 (2999 cycles differ)

The design's assertion ``a_hold``, which holds both registers between commands, is off while
``scan_en`` is high and for the edge after it.

Note that in a netlist with the scan chains stitched, ``flash_wdata`` comes from scan flops that shift
chain data. The bench tells the two cases apart by ``scan_out``, which stays at 0 until the chains are
stitched. Where ``scan_out`` carries data, the bench says so in its log and checks instead that
``flash_wdata`` changes in at least three quarters of the shift cycles. Once the random scan input has
come through, less than one chain length (about 450 flops) in, it changes in every cycle. With the gate
stuck closed, the clock would pass only when the gate's own enable, itself a scan flop, is high. On the
flattened final netlist that sign-off's gate-level check last simulated (output folder ``tb_gatesim``),
the bench saw a change in all 2999 cycles it judged, from all four start states. On a copy of that
netlist with the test enable of ``u_wdata_gate`` tied to 0 it saw 144 and failed.

Stuck bit seen through both ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A macro has one array behind its functional and its BIST pins, and both pin sets address it the same
way. A defective cell is therefore at the same word whichever port reads it, and MBIST only locates
faults that the host and the decoder would meet at that word. Our SRAM model puts the stuck bit of a
macro named in ``+sram_stuck`` at bit 0 of its last word. After MBIST has reported it, the ``mbist`` run
writes ones into that word and into every word one address bit away through the host window, and reads
them back: only the last word may lose bit 0. With bit 6 of the functional address inverted, the host's
word 255 lands on array word 191, which is whole, and the check fails. The program, code, image and
count windows are covered this way, and the run names ``u_code`` and ``g_bank[2].u_log``.

BIST clock check
~~~~~~~~~~~~~~~~

The macro takes a functional access on the rising edge of ``CLK`` and a BIST access on the rising edge
of ``BIST_CLK``. The collar registers each operation onto the BIST pins on a rising ``clk`` edge and
the macro must act on the next one, as for the functional pins, so the specification's unit timing
holds only when both clock pins rise with ``clk``. An inverted ``BIST_CLK`` moves every BIST access to
the falling edge. In a zero-delay simulation that still reads and writes the right words, which is why
the mutant survived. The model now records the time of each rise of ``CLK`` and ``BIST_CLK`` on every
port, and at each fall of ``BIST_CLK`` it raises an error unless the last rises of the two came at the
same time. The comparison is made half a period after the edges, so the order of events within one time
step does not matter, and it holds on netlists too.

Lane tag without a reset (21)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``element_d4`` is only read into ``fail_element``, which goes into log records and column updates only
with a fail flag. The stage-3 gate is open while the lane's reset is low:

.. code-block:: systemverilog

   assign gates_open = scan_en | ~rst_n;
   ...
   always_ff @(posedge stage3_clk or negedge rst_n) begin
     ...
       element_d4 <= element_d3;

``element_d3`` is cleared at once by the reset, so at the first ``clk`` edge inside any reset the
unreset register also takes 0, and from then on the two designs hold the same state. Until that edge
``fail_element`` is itself held by its asynchronous reset. The core's ``rst_n`` comes from the fourth
synchronizer stage and stays low for at least one whole cycle, and in test mode the raw reset must
still last the 8 ``clk`` cycles that the specification gives. So no legal input sequence tells the
mutant apart.

MBIST done pulse without a reset (92)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``done_q`` is a one-cycle pulse of ``finish``. The register file reads it into ``mbist_done_q``, which the
same reset clears, and ORs it into ``STATUS.mbist_done`` beside that bit:

.. code-block:: systemverilog

   assign finish = (state_q == LEAVE) && (step_q == RELEASE_STEP);
   ...
       done_q <= finish;

While the reset is low ``state_q`` is ``IDLE``, so ``finish`` is 0 and the unreset ``done_q`` falls at
the first edge inside the reset. The register file's bit and any ``STATUS`` read see ``mbist_done`` only
after the core reset ends, since the slave takes no transfer while the core is in reset, and by then
both designs hold 0. The mutant differs only for a raw reset in test mode that contains no
rising ``clk`` edge, which the minimum length of 8 cycles excludes.

The stop-on-fail ECO
--------------------

The files and make targets named in this section are those of commit c1ce3d9. They left the main line
when the change was carried into ``rtl/`` and ``tb/``, and the section stays as the record of that
release.

Release 1.1's layout is signed off by its own configuration, ``signoff/fbist_stop_on_fail.toml`` (name
``fbist-stop_on_fail``), which includes the same locked limits. Its design file,
``build/fbist_stop_on_fail/design.json``, is written by ``make eco_sources`` and names the patched copy of
the RTL and testbench by paths from the project's root, so the bench, coverage, mutants and the rtl proof
read the patched sources. ``equiv`` compares the ECO's final netlist with the patched RTL synthesized
again. Its ``[frozen]`` table compares the final DEF with release 1.0's and keeps placement, ports, pins,
pin order, outline and the clock tree, with the three new registers as the only new sinks that it lets
through. The ECO's own targets stand in the same file as goals: no cell moved, removed or resized, and
at most 80 cells added.

Every check of our own runs on the ECO's layout too, called by ``eco/stop_on_fail.mk`` with the ECO's
final database, chain files, design file and sign-off folder (``ECO_OVERRIDES``). The patched RTL changes
the text of ``fbist_regs.sv`` and moves the mutant draw, so in the ECO's runs the survivor that release
1.0 numbers 21 is number 22; the two survivors are the same two mutants as above.
