Implementation flow
===================

The layout is built by a chain of Tcl stages in OpenROAD's commands. Each stage reads the database of the
one before (``LAYOUT_IN``), writes its own (``LAYOUT_OUT``) with a DEF beside it for pictures and
sign-off, and puts its reports in ``REPORTS``. ``flow/setup.tcl`` loads the libraries of the slow, typical
and fast corners. From the clock tree on, ``flow/modes.tcl`` reads the constraints of both modes
(``func`` and ``shift``) against the built tree and times them at every corner, so that every repair sees
setup at the slow corner and hold at the fast corner in both modes. The tool that runs each stage is named
in ``tools/README.rst``.

The placement stage (``flow/place.tcl``) places with timing, stitches the scan chains by location and
repairs slew, capacitance and fanout. Since release 1.6 that repair also buffers every data net longer
than 400 um: on release 1.4 a 570 um net from a ``nand3b_1`` lost 0.6 ns of setup once the router laid
neighbours beside it, and became the worst path (``runs/25_trace_1_4.rst``).

Speed grades
------------

Since release 1.3 the block has two speed grades on one layout. The functional SDC takes the period of
``clk`` from ``CLK_PERIOD_NS`` (``aclk`` runs at twice it): 8.695 ns, the default and the design file's, or
7.692 ns. The Makefile sets ``CLK_PERIOD_NS ?= 7.692`` and exports it, so every stage from synthesis on is
built and repaired at 130 MHz, and the period is part of every stage's hash, since the SDC's text does
not change with it. Hold does not depend on the period, and every setup check gains the 1.003 ns of the
cycle's change at 115 MHz. ``signoff/fbist.toml`` signs off the layout at 115 MHz and
``signoff/fbist_130.toml`` at 130 MHz, each setting the period in its functional mode's variables;
``make check_configs`` fails if they differ in anything else but their names, the workload's period and
their goals. The hold round after routing (below) times the routed database with the 130 MHz
configuration, the grade the layout is built at.

Outlines
--------

Since release 1.7 the flow builds the block in either of two outlines, picked by ``OUTLINE``. ``wide``,
the default, is release 1.6's layout, and ``square`` is the square derivative (Floorplan and power grid,
section Square outline). Each outline has one file, ``flow/outline/wide.tcl`` or
``flow/outline/square.tcl``, which the Makefile exports as ``OUTLINE_TCL``. The floorplan, power grid,
placement and clock tree stages read it, and so do the floorplan check and the spare report. The square
builds in ``build/fbist-square`` beside the main layout's ``build/fbist``, from the main layout's
synthesized netlist in ``build/fbist/synth``, so both layouts share one netlist. Its sign-off
configurations are ``signoff/fbist_square.toml``, ``signoff/fbist_square_130.toml`` and
``signoff/fbist_square_activity.toml``, and they sign off into ``build/signoff/fbist-square`` and
``build/signoff/fbist-square-130``. ``make check_configs`` checks both outlines whatever ``OUTLINE`` is:
each square configuration must equal its main one but for its name, DEF, GDS and power sources, and every
configuration's sources must be the taps of its outline file.

After the global placement the placement stage calls the outline's ``outline_after_global_placement``.
The wide outline's does nothing. The square's moves each lane's read compare behind its bank's pins and
holds it there while the placer goes on from the present places. The spare cluster places belong to the
outline too. ``make spare_places`` writes them from the layout's detailed placement
(``scripts/spare_places.py``), and they are copied into the outline file by hand, since the clusters go in
at the clock tree stage and the list is written once from a placement.

Clock tree
----------

``flow/cts.tcl`` builds the tree in two parts. The trunk is ours: ``clk`` enters near the middle of the
north edge, and a chain of ``sg13g2_buf_16`` at most 400 um apart carries it south to the die centre. The
last buffer of the chain is the root of the tree. ``aclk`` gets the same kind of trunk from the west end of
the north span to the middle of its registers in the AXI slave. The trunk buffers are ``dont_touch``, so
that neither the tree builder nor the repairs move or resize them.

Since release 1.6 we plan the two lowest levels ourselves (``flow/clock_tree.tcl``), and the tree builder
makes only the levels between them and the trunk. The census of release 1.5 (``runs/26_clock_census.rst``)
showed where the builder's own tree spent power: 1,551 drivers against a floor of 1,154 for the fanout
limit of 8, with 88 ``buf_16`` and 222 ``buf_8`` among its leaves, and 13 levels on the new placement.

- Leaves. The free registers below a trunk end are cut by count into groups of eight, each time across
  the longer side of their spread, and a group wider than 400 um (half perimeter) is cut again. A
  ``sg13g2_buf_4`` at the centre of each group drives it. Sign-off holds every register's clock pin to
  150 ps of slew at the typical corner, so a leaf whose pins read over 110 ps on the placement estimate
  is sized up to ``buf_8`` or ``buf_16``. The first layout, without the cut and the sizing, had 172 pins
  over the limit, up to 320 ps, on lane registers whose groups spread along the die. The spare flops of
  each cluster get a leaf of their own at the cluster. On the square outline (``leaf_clear_of_macros``
  in its outline file) a group with two registers on opposite sides of a macro is cut again: a leaf
  north of ``u_image_lo`` with one register south of it was routed round the store on 1,300 um of net,
  and once the round after routing split it (below), the router wrote most of that net at default width.
- Clock gates. A gate with four registers or fewer within 60 um drives them itself. Any other group
  gets its own leaves, and the gate drives up to eight of them. The kit has one gate size, which cannot
  drive a long net, so a gate whose leaves spread over more than 600 um is copied, each copy sitting at
  the centre of a compact share of the leaves with the same enable and test enable. A copy's clock pin,
  and the builder's branch to it, run while the gate is shut: copies over 250 um (153 of them) put
  MBIST 0.5 mW over release 1.5, and copies over 600 um (80) put it 0.2 mW under
  (``runs/27_release_1_6_tree.rst``). On release 1.8's trees a gate (or copy) that fed three to eight
  leaves itself read 0.45 to 0.99 ns of slew at its output at the slow corner on sign-off's
  parasitics (1.23 ns on the square), and its registers came 70 to 110 ps later against the clock's
  mean at slow than at fast, which the builder, balancing one corner, does not see: the flash capture
  class moved by up to 30 ps between runs with each change of the tree. From release 1.9 such a gate
  drives its leaves through an ``sg13g2_buf_8`` beside it (``gate_buffered``, more than two leaves),
  after the gate, so that the buffer runs only while the gate is open.
- Stage 2. The free leaves and the small gates hang in groups of eight under ``sg13g2_buf_8``, whose
  delay into eight leaves matches a gate's into its own (0.17 against 0.19 ns at slow).
- The tree builder then builds from each clock's register root (``-clk_nets``) down to the stage-2
  drivers and gates, which it sees as sinks with their own delay below them, and balances the branches
  to the registers within 30 ps.
- The SRAM clock pins hang on branches of their own off the trunk end, a ``buf_8`` at each macro's pins
  and a ``buf_16`` level above them where needed. A ``buf_8`` shared by two single-port macros ran its
  net 800 um, with 0.5 ns of slew at one pin.
  The registers' root lies behind a chain of trunk cells, lengthened until every SRAM pin runs at least
  0.30 ns ahead of its launchers at the fast corner; the repair stage trims pins that run more than
  0.40 ns ahead.

On the new RTL's placement the planned tree has 1,498 drivers after the repair stage against 1,639 from
the builder alone (``make clock_census`` on ``5_2_cts_repair.odb``). ``5_cts_levels.txt`` counts each
planned level and ``5_cts_chain.txt`` the chain's steps.

A net that drives an SRAM clock buffer of the advance trim (below) becomes a trunk net in the trunk check's
sense, even where it still reaches registers, and takes the wide rule; until release 1.2 only a net that
drove buffers alone did, and on the first 130 MHz layout one leaf net kept the default rule and ran 38 um
below Metal3.

Every net from a clock port down to the last buffer level gets the non-default rule ``clock_trunk``: twice
the default width and spacing (0.40 um wires at 0.42 um spacing on Metal3 to Metal5). These are the nets that
drive buffers, inverters and clock gates alone. ``set_routing_layers -clock`` keeps clock nets on Metal3 to
Metal5, but the router counts a net into clock gates as a leaf, and in the first layouts it ran 65 such
trunk nets for 5 to 15 um on Metal2. The route stage therefore gives every net that carries the rule the
layer range Metal3 to Metal5 by name, through a hook in ``tools/``, since the command for it is the layout
tool's own. The rule still covers Metal2, for the ways into pins. Leaf nets, which reach registers or
macros, keep the default rule. ``5_cts_nets.txt`` counts the nets of each kind.

A port net that ran along the north edge to a port buffer 100 um away stayed at default width for all of
that run, because the router keeps default width near a port pin. Moving the port buffer under its pin
made the port net a short drop.

Spare cells
~~~~~~~~~~~

The spare clusters (``flow/spares.tcl``, described in ``doc/floorplan.rst``, section Spare cells) go in
below the trunk ends before the lower levels are planned, so that each cluster's flops get a leaf of their
own at the cluster, which counts in the floor. Until release 1.5 they went in behind the finished tree,
and a spare flop joined the nearest net with room and a load other than a buffer: on release 1.4, 25 of
the 50 hung on nets into clock gates or SRAM branches, up to 0.37 ns early (``runs/25_trace_1_4.rst``).
Each spare flop takes its reset and scan enable from the nearest buffered net below the same root with
the same number of inversions, not from the root, which on release 1.4 gave the core reset 44 loads
after the tree. The stitched chains take each spare flop ahead of a chain flop nearby. The stage writes
the chain listings with the spares in them as ``scan_chains_final.txt`` and ``scan_order_final.txt``,
which the scan flush reads. The placement's own listings stay as they were, for the floorplan check.
``SPARES=0`` builds the layout without spares.

Insertion delay
~~~~~~~~~~~~~~~

Transfers between ``clk`` and ``aclk`` are plain register paths, so the two trees must end at the same time,
within 100 ps at the slow and at the fast corner. Both trees use the same buffer cells, and what separates
them is mostly a number of buffer levels: ``clk`` drives about 7,100 sinks through many more levels and
clock gates than the 97 registers of ``aclk``. A buffer level scales between the corners as the whole tree
does, so the stage matches the trees by adding ``sg13g2_buf_16`` at the root of the earlier one: one first,
to measure its delay, and then as many as the rest of the gap takes.

The estimates before routing read ``clk``'s larger tree short. In a first layout that ended with ``aclk``
19 ps early by the estimates, the extracted wires made it 75 ps early, and sign-off's extraction at the
slow corner 95 ps early. The stage therefore stops with ``aclk`` between 0 and 100 ps late by the estimates,
never early. ``5_cts_insertion.txt`` gives the mean register arrivals of both clocks after each step.

``make insertion`` (``scripts/insertion.tcl``) records each clock's insertion delay for the chip: from the
port to the flops' and the SRAMs' clock pins at the slow, typical and fast corners, on the final layout
with sign-off's parasitics of its last whole run. Each corner is timed in a session of its own, since a
session that holds several corners mixes their delays. The hand-off carries the report as
``insertion.txt``, and the integration notes (section Clocks) give the figures of both layouts. In the
square, ``clk`` enters at the middle of the north edge, and its trunk is three ``buf_16`` over 954 um to
the die centre (two over 777 um in the main layout). The pin lies about 1,800 um from the lane band
against 1,400 um, so the tree stage's estimate of ``clk``'s insertion delay is 2.673 ns slow and 1.191 ns
fast against 2.325 and 1.020 ns. Trunks ending further south or at the registers' centroid were tried
(``runs/29_release_1_7.rst``); the best saved 0.09 ns but put the flash capture class over its skew limit,
so the trunk ends at the die centre, the outline file's ``outline_clock_trunk_end``. On the final square
``make insertion`` reads 2.805 / 1.789 / 1.221 ns for ``clk`` and 2.748 / 1.755 / 1.226 ns for ``aclk``
(slow / typical / fast, mean over the flop clock pins), against the main layout's 2.425 / 1.529 / 1.030 and
2.424 / 1.555 / 1.091 ns.

.. list-table::
   :header-rows: 1

   * - aclk - clk (ps)
     - estimate after the tree
     - extracted by the flow
     - sign-off
   * - slow corner
     - +76
     - +19
     - -20
   * - fast corner
     - +44
     - +27
     - +8

Skew by design
~~~~~~~~~~~~~~

Hold into a register needs the data to arrive later than the capture clock plus the library hold time
and the 50 ps uncertainty, so every picosecond by which a capture clock ends after its launcher must be
bought with delay. We therefore set the skew class by class, and measure it on the final layout with
sign-off's parasitics (``make clock_skew``, ``scripts/clock_skew.tcl``). For each timed flop endpoint the
script takes the worst hold path and its launch and capture clock arrivals. The nominal skew takes both
arrivals halfway between early and late, and is the tree's own. The hold check also subtracts the 5% OCV
spread of the two clock paths, less the common part, which is the analysis's and no tree can remove
(about +200 ps at the slow corner and +90 ps at the fast one before pessimism removal, for every class).

- Registers of one clock are balanced: the mean nominal skew of each ``clk`` to ``clk`` class (scan hop,
  ``clk`` to ``clk`` data, flash input to ``clk``) must lie within 30 ps at both corners.
- The flash inputs' budgets count from ``clk``'s mean register arrival (the constraints' port reference),
  while the lane registers that capture them sit behind the lane clock gates, which a balanced tree still
  ends late: +98 ps at the slow corner on the first rebuild. ``flow/cts.tcl`` gives these 548 registers a
  clock latency of minus the outline file's ``flash_capture_lead`` (0.045 ns in the main outline, 0.057 ns
  in the square from release 1.9), which the tree builder turns into skew (``-latency_as_skew``). The tree
  builder gives such registers more lead than the latency asks: 0.09 ns moved the class by 190 ps at the
  slow corner, to -92 ps, and 0.045 ns by 77 ps. It delivers the lead unevenly between the lanes: on the
  first square tree of release 1.10 sign-off's parasitics read the four lanes 21 to 117 ps ahead of the
  mean at the slow corner, the class 65 ps (slow) and 25 ps (fast), and 40 ps of lead in place of 57 moved
  it by 2 ps. Where the outline file sets ``capture_floor`` (the square), the ECO round (``flow/eco.tcl``)
  puts an ``sg13g2_buf_2`` in front of the clock pin of the lane gate whose capture registers run
  earliest, one gate at a time on sign-off's parasitics, until the class's mean at the slow corner reaches
  the floor (``6_eco_capture_trim.txt``). The trim costs hold margin on the paths into the delayed
  registers. Made on the tree stage's estimate, it left the route stage 292 hold ends to pad where the
  same database without it had 17, and the layout 280 hold cells. Made in the ECO round, where the hold
  repair pads only what sign-off's parasitics find, the layout has 162. ``make check_skew`` counts a port
  class from the reference register that sign-off's constraints name for the mode and corner
  (``effective.sdc`` in sign-off's timing folders). Sign-off times one corner a session and takes the
  register nearest the mean there; a session of several corners, like the check's own, takes one register
  for all corners and picks it before its scenes have parasitics, 72 ps (slow) and 42 ps (fast) below the
  mean on release 1.3's first layout (``runs/19_release_1_3_skew.rst``).
- Every SRAM clock pin runs ahead of the registers that launch into its port by 0.30 to 0.40 ns at the
  fast corner (0.7 to 0.9 ns at the slow one). Each picosecond of advance takes one off the SRAM
  pins' hold need and gives one to the read paths, and costs one on the paths into the macros, which have
  more than 3.8 ns of setup slack. Balancing the macros with their launchers would raise the SRAM hold need
  instead (review row 36). The tree builder builds the pins with a latency of -0.85 ns, and
  ``flow/repair_post_cts.tcl`` then trims each pin into the window: a pin further ahead than 0.40 ns at the
  fast corner gets an ``sg13g2_buf_2`` in front of it, placed at the pin, and another in each round while it
  stays ahead. ``5_sram_clock.txt`` lists each pin's advance after this step. The estimates can miss by
  tens of ps at a single store (on release 1.3's first layout they read ``u_image_hi``'s launchers 62 ps
  late and its pin 36 ps early), so the ECO round trims the pins once more on sign-off's extraction of
  the routed database (section ECO).
- ``u_regs``'s gated branches launch into ``aclk`` (``u_regs.resp_rdata_q`` to ``u_axi.rdata_q``) and
  capture from it (the host requests). Pulled in to the ungated ``clk`` registers with ``aclk`` late, the
  first transfer would lose its hold slack (review row 37). The insertion-delay step ends ``aclk`` 0 to
  100 ps after ``clk`` by the estimates, and the report gives each ``u_regs`` branch against ``aclk``.

On release 1.2's final layout, with sign-off's parasitics (``make clock_skew``), the classes read as
follows. The skew is the mean over every timed endpoint of the class, in ps, nominal and as the hold
check takes it before pessimism removal.

.. list-table::
   :header-rows: 1

   * - class
     - endpoints
     - nominal, slow / fast
     - hold check's, slow / fast
   * - scan hop (``SCD``)
     - 7,172
     - +0 / -0
     - +201 / +89
   * - flop ``D``, ``clk`` to ``clk``
     - 6,060
     - +1 / +2
     - +202 / +90
   * - flop ``D``, flash input to ``clk``
     - 451
     - +21 / +23
     - +220 / +110
   * - flop ``D``, ``aclk`` to ``clk``
     - 570
     - +18 / -12
     - +222 / +78
   * - flop ``D``, ``clk`` to ``aclk``
     - 22
     - -18 / +0
     - +186 / +91

The window follows from the hold need of the SRAM data inputs. Release 1.0's census (``runs/12``) puts it
at the fast corner at the library hold time (+359 ps on average at ``A_DIN``) plus the uncertainty (+50)
less the pessimism removal (-23) less the advance that the hold paths see, against +169 ps of data delay
from the launching clock. Without advance that is 385 ps of need, so the hold paths must see about 220 ps
of advance before a typical ``A_DIN`` input needs no cell. The halfway advance runs about 80 ps above the
one that the hold paths see, whose early launch and late capture include the OCV spread, so the window
starts at 0.30 ns. Its top keeps the trim's rounds few and the paths into the macros far from their setup
limit. On release 1.2's layout the pins sit 0.315 to 0.390 ns ahead at the fast corner (0.725 to
0.881 ns at the slow one).

On release 1.3's first layout, whose tree aims its leaves a third slower, the check read the flash input
class at +74 ps (slow) and +48 ps (fast) and two of the 52 SRAM clock pins outside the window (0.271 and
0.408 ns). Three other leads missed as well (``runs/17_release_1_3_timing.rst``). The class figures were
the check's own reference register, 72 and 42 ps below the mean; against sign-off's reference the class
reads +2 / +6 ps on the same layout. The two pins came from the estimates of the tree stage, and the ECO
round now trims them on sign-off's extraction (``runs/19_release_1_3_skew.rst``). Release 1.3's layout
meets every limit; its figures are in ``runs/20_release_1_3.rst``.

``make check_skew`` holds the class means to 30 ps and every SRAM clock pin to the window at the fast
corner, and fails otherwise. It failed on release 1.0's layout (44 limits: the flash input class at +59 ps
at the slow corner and every SRAM pin 85 to 211 ps ahead at the fast one).

Repair after the tree
---------------------

``flow/repair_post_cts.tcl`` repairs setup with a margin of 0.05 ns and hold with the margins of section
Hold margins, in both modes at every corner. Setup repair can string long chains of rebuffer cells along a
side path and still fail it. Where it leaves a failing path with a chain of six or more, the chains are
removed and setup is repaired again without new buffers. The stage ends with a detailed placement and a
global connection of the new cells.

Hold margins
~~~~~~~~~~~~

Hold is repaired three times: after the tree on placement estimates, on global routes, and in the ECO
round on sign-off's own extraction of the routed database. A repair call takes one margin for the whole
design, so the SRAM pins get their extra margin as a larger hold uncertainty on the macro clock pins, set
for the repair alone and taken off after it (``repair_hold`` in ``flow/setup.tcl``). The sign-off
constraints keep 0.05 ns everywhere. The repair is told to leave alone the ends that meet the margin
(``-hold_missed_only``): without it, it also padded ends that met, and a margin of 0.03 ns left 2,486 hold
cells on the first rebuild.

The margins come from the gap between each stage's estimate and sign-off's extracted hold slack at the
same endpoint. ``make hold_gap`` (``scripts/hold_gap.tcl``) times the final netlist in one session per
estimate, as each stage does (placement estimate; global routes of the final placement; the flow's own
extraction), and compares every endpoint with sign-off's SPEF. A positive gap means that the estimate is
optimistic. Fast corner, functional mode, on release 1.2's final layout (the run of ``runs/15``), in ps:

.. list-table::
   :header-rows: 1

   * - class
     - endpoints
     - placement median / p90 / p99
     - global routes median / p90 / p99
     - own extraction median / p90 / p99
   * - scan hop (``SCD``)
     - 7,172
     - +4 / +23 / +70
     - +3 / +17 / +59
     - +3 / +23 / +56
   * - flop ``D``, ``clk`` to ``clk``
     - 5,972
     - +11 / +95 / +283
     - +7 / +47 / +135
     - +11 / +47 / +92
   * - flop ``D``, flash input to ``clk``
     - 534
     - +49 / +86 / +120
     - -4 / +27 / +57
     - +21 / +79 / +92
   * - flop ``D``, ``aclk`` to ``clk``
     - 575
     - +50 / +106 / +136
     - -47 / +12 / +48
     - +51 / +85 / +106
   * - output ports
     - 311
     - +6 / +74 / +205
     - +27 / +41 / +58
     - +0 / +16 / +29
   * - SRAM ``A_DIN``
     - 416
     - +19 / +86 / +225
     - +21 / +62 / +90
     - -14 / +19 / +40
   * - SRAM ``A_ADDR``, ``B_ADDR``
     - 108, 64
     - +14 / +49 / +83, +6 / +37 / +81
     - +16 / +56 / +77, +0 / +27 / +93
     - -5 / +14 / +36, -25 / +6 / +26
   * - every endpoint
     - 21,990
     - +19 / +154 / +231
     - +10 / +105 / +216
     - +12 / +52 / +98

An endpoint repaired to a margin *m* by a stage ends at *m* less its gap at sign-off. A margin at the upper
tail of the gaps would pad thousands of endpoints that pass (the tail of the ``clk`` to ``clk`` class reaches
+283 ps at the 99th percentile, on paths whose slack is large), which is what the 0.1 ns of releases 1.0
and 1.1 did. The last round, on sign-off's own parasitics, has no gap and repairs what the earlier rounds
leave. So each early stage takes the median gap of the flop classes, which carry most endpoints, as its
margin: +4 to +11 ps after the tree and +3 to +7 ps on global routes, rounded up to 0.02 ns for both. The
SRAM pins need large delay cells when they miss, and a cell added late lies further from the pin, so they
get the 90th percentile of their data and address classes: +37 to +86 ps after the tree and +27 to +62 ps on
global routes, for which 0.05 ns on top of the 0.02 ns is taken at both stages. The ECO round repairs only
ends that miss, to 0.01 ns, which covers the wires of its own new cells that the SPEF does not hold.

The flow's own extraction is no base for the last round: its gaps spread from -54 to +179 ps, and it reads
the SRAM pins pessimistic and the flop classes optimistic.

Routing
-------

``flow/route.tcl`` routes signals on Metal2 to Metal5 and reaches the cell pins on Metal1. TopMetal1 belongs
to the power grid and TopMetal2 to the chip. Global routing capacity is cut by 0.65 on Metal2, where the cell
pins crowd, by 0.5 on Metal3 and by 0.15 on Metal4 and Metal5. Global routing must end without overflow: the
stage stops there, before the detailed router, if any is left. Setup and hold are repaired once more on the
global routes.

Antenna violations are repaired with ``sg13g2_antennanp`` diodes at a 20% ratio margin. Fill cells go in
before detailed routing, and only ``sg13g2_fill_*``: the kit's decap cells break rule M1.b. The detailed
router also cures antenna violations with metal jumpers. Long nets that it reroutes can break the rule again,
so up to three more rounds of diode repair and detailed routing follow, with the fill taken out around each.

On global routes the setup repair resizes and buffers cells across the design even where no end fails
its 50 ps margin. On the square outline, whose cells other than spares stand near their 731,000 um2
limit, it added 357 buffers and resized 816 cells, and the layout came to 731,356 um2. The square's
outline file therefore sets ``setup_repair_failing_only``, and ``flow/route.tcl`` runs the repair there
only when an end fails the margin: 728,117 um2 in the working build, with setup at +1.705 ns (115 MHz)
and +0.702 ns (130 MHz). The main layout keeps the repair as signed off.

Final views
-----------

``flow/finish.tcl`` tops up the fill, writes the database, the DEF and the netlist, and then extracts
the parasitics for its own timing reports. The database is written first because the extraction drops the
router's patches from it. ``scripts/gds_merge.py`` streams the final DEF to GDS with KLayout and puts the
kit's cell and SRAM layouts in place of their abstracts. It stops if a cell has no layout or a via of the
DEF is missing.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - written by
   * - database, DEF
     - ``7_final.odb``, ``7_final.def``
     - ``flow/finish.tcl``
   * - netlist, without fill cells
     - ``7_final.v``
     - ``flow/finish.tcl``
   * - parasitics, one nominal extraction
     - ``7_final.spef``
     - ``flow/finish.tcl``
   * - GDS
     - ``7_final.gds``
     - ``scripts/gds_merge.py``

The abstract, the constraints written out resolved, and the Liberty views of each mode at each corner are
made by ``make handoff`` from the final database and sign-off's parasitics at each RC corner
(``flow/handoff.tcl``, described in ``doc/handoff.rst``). Each Liberty view is written in a session that
loads its own corner's libraries and SPEF and nothing else. With all corners loaded, the fast view took the
slow corner's minimum period, and other flows have seen it take the slow clock-to-output as well, which
hides hold misses at the chip's level.

ECO
---

``flow/eco.tcl`` is one scripted ECO round on a routed database. It repairs what is left of setup, hold,
slew, capacitance and fanout, and routes again only what the repair changed. Setup and hold are repaired
only where they fail, so a clean database comes out of the round unchanged. It times the layout on sign-off's
own extraction of the routed database: ``make route_timing`` runs sign-off's slack check on ``6_route.def``
(``-D layout=6_route``, about a minute) into ``build/signoff/fbist_route``, and the round reads its SPEF of
each corner, named after the corner's Liberty (such as ``slow_1p08V_125C.spef``), under the name that the
corner's scenes take and once more for the plain corner of ``flow/setup.tcl``, whose scene the repairs
also time. The stage's hash covers the three SPEF files, so a new extraction reruns the round. The
route-timing stage needs the SPEF files and not a passing verdict: a hold miss there is what the round is
for. Hold is repaired only at ends that miss, to 0.01 ns.

Before it repairs, the round trims the SRAM clock pins into their window at the fast corner on sign-off's
extraction, with the advance as ``make check_skew`` takes it: the mean halfway arrival of the flops that
launch into the inputs that a pin captures, from the worst hold path into each input, less the pin's
halfway arrival. A pin further ahead than 0.40 ns gets an ``sg13g2_buf_2`` at the pin, which also takes
the store's other clock pins on the same net, so that the net that drives it, now a trunk net with the
wide rule, ends at the buffer and not at the store's edge (routed again beside the new default-width net
into the neighbouring pin, such a net came out narrow for 14.7 um); a pin behind 0.30 ns that a trim buffer of the tree stage drives (with other
SRAM clock pins at most) loses that buffer, and the buffer's input net keeps the wide rule only where it
still drives a buffer. Each step is taken only where the buffer's delay, read in the round, keeps every
pin of the net inside the window; a pin that no step can bring in is listed and left, and
``make check_skew`` then fails. ``6_eco_sram_clock.txt`` lists each pin's advance, the step taken and the
advance after it (the new wires without parasitics). The hold repair that follows sees the new clock
arrivals.

The round then holds the registers' clock pins to 140 ps of slew at the typical corner on sign-off's
extraction, against sign-off's 150 ps. The tree stage sizes the leaves on placement estimates, which
take a leaf's pins on both sides of a macro as close: on one layout a leaf whose pins span 240 um was
routed round the macro on 1,193 um of wire and read 0.21 ns. Such a leaf is sized up as in the tree stage
(``sg13g2_buf_4``, ``_8``, ``_16``). One still over at the largest size hands its loads beyond the widest
gap between them, along their longer axis, to an ``sg13g2_buf_4`` at their centroid, and its own net takes
the trunk's wide rule. A copy of the leaf beside it would add a ninth load to its stage-2 driver.
``6_eco_leaves.txt`` lists what was done.

The round's first reading must equal sign-off's within 5 ps for hold and 15 ps for setup, or it stops. At
130 MHz an SRAM output sets the worst setup path, and the round computes a slower edge at a 512x64 store's
``A_DOUT`` than sign-off from the same Liberty and SPEF (0.136 against 0.100 ns), so that path reads 10 ps
less here. Since the round may read hold up to 5 ps above sign-off, it repairs hold once its own worst end
is under 5 ps, not under 0: on the first 130 MHz layout sign-off read -0.9 ps where the round read
+0.3 ps. Fifteen nets whose names in sign-off's SPEF differ from the database's have no parasitics in the
round, so the round also reads the slew and capacitance misses that sign-off's slack run lists in its
timing reports (``max_slew.rpt``, ``max_capacitance.rpt``) and sizes each listed net's driver one step
up; on the first 130 MHz layout that was one inverter driving six pins (2.512 ns of slew at the slow
corner against a 2.507 ns limit), which ``repair_design`` in the round had not seen.

The kit has one clock gate size (``sg13g2_slgcp_1``), so a clock gate on that list cannot be sized up.
The round copies it instead, with the gate's clock, enable and test enable, moves the loads on the far
half of the longer axis of their spread to the copy, places the copy at their centre, and gives its net
the wide rule where the gate's net has it. Until release 1.7 the round stopped there: in a trial of the
square a copy of ``u_image_lo``'s read-word gate drove 303 fF against 300 fF (review row 105).

After the repairs after the tree and after the round's own repairs, a load that a setup repair hung on an
input port's net beside the port's buffer moves behind the buffer (``keep_port_buffers``), since sign-off
wants a buffer between every port and its logic (review row 106). The round's SRAM clock trim puts as many
``buf_2`` in front of a store as bring the middle of its clock pins' advances nearest the window's
middle, never taking a pin under 0.30 ns; the square's column stores needed two or three (row 107).
Two rules came with release 1.9's square layout, where bank 2's column store read 0.447 ns at
``A_CLK`` and 0.505 to 0.508 ns at its other three pins, so that one ``buf_2`` of 98 ps left three pins
10 to 18 ps over 0.40 ns on sign-off's extraction. A store whose pins lie more than 50 ps apart, every
one over the top, splits them: the pins within 30 ps of the one in hand take a chain of their own, and
the others theirs when the round reaches them. A chain that still leaves the store's furthest pin over
the top, with room under its nearest pin, tries ``sg13g2_buf_1`` and ``sg13g2_dlygate4sd1_1`` in its
last place and keeps the one that brings every pin inside with the middle of their advances nearest the
window's middle, or goes back to ``buf_2``; ``6_eco_sram_clock.txt`` lists the cells tried and their
delays.

The round takes out the fill, repairs, and legalizes with every cell that kept its master locked, so that
only the new and resized cells move. It then compares each net's pins, cells and places with those from
before, removes the wires of every net that changed, and routes those nets again from new global routes.
Antenna repair, fill and a global connection follow. ``<stage>_slack.txt`` gives the slack that the round
read before it repaired and the number of nets that it changed. ``flow/finish.tcl`` and sign-off time the
result.

On release 1.2's layout the routed database met hold by sign-off's reading (+14.8 ps), so the round changed
nothing. ``runs/15`` shows a round on a layout built with hold margins of -0.05 ns, where it had misses to
repair.

Metal-only ECO
--------------

With the spares in the base layers, a change can be made in the metal and via layers alone, and the
price of such a change is the number of masks it makes new. The stage works in three steps, each a
layout session, and holds every wire of the released layout but the few that the change must move.

Edit (``flow/eco_metal.tcl``). The stage reads the released final database and a change script written
by hand in spare types against named nets of the released netlist. The script names the existing signals
by register pin or by net, the driver pins that leave their nets, and the cells in order, each as a type
with its pins and signals. For each cell the stage takes the free spare of that type nearest the drivers
of its signals, lifts its ``dont_touch``, moves its inputs off the ties and connects it, then checks that
every signal has exactly one driver and a load. A pin that leaves a net takes with it the wire that lands
on it: the shapes on the pin go first, and then, outwards from them, every shape that the net's other
pins no longer need to stay connected, on the changeable layers only (a shape on a held layer stays and
is listed). A spare tie's net that lies wholly on the changeable layers loses its wire instead and is
routed again whole, since what stays of a tie's wire can run straight over the spare input that left it,
over the pin's only access (the first attempt, review row 78). Every other shape of every net, the
changed nets' own included, stays as it was.

Held route (``flow/eco_held_route.tcl``). A scratch session read from the edit's DEF. Each pin that joins
a net with wiring gets a net of its own, from the pin to a target box on the nearest Metal2 or Metal3
segment of that net: the box is as wide as the wire and 0.4 um long, and the segment is cut open 0.35 um
beyond each end of it, for this session alone, so that the route ends on the box without touching the
held wire. Every other net becomes a special net whose shapes are special wires, so the router neither
moves nor reuses them. The connections and the new nets are then routed on Metal1 to Metal3 alone
(global and detailed route with those layers as the bounds). The held wires, taken as special wires,
carry findings of their own (off-grid centre lines, patches judged alone), which a route cannot cause;
only a finding on a routed net fails the step. The step fails too if a route draws on another layer or
does not reach its target.

Join (``flow/eco_join.tcl``). The routes' shapes are added to the wires of the nets they join, and the
nets routed whole get theirs. The step then fails on a cell added, removed, resized or moved, on a
changed net whose shapes on the held layers differ from the start, or on an antenna violation: the
router's antenna repair adds diodes and is not run, so a violation needs another layer or a route of its
own in the change script, and a hold fix a spare buffer or delay cell. It writes ``7_final_changes.txt``
(cells changed, all zero; the changeable and held layers; each connection's net, pin and target; new and
removed wire per net; the spares used with what they drive and the free spares left by type) and the
worst paths through the used spares on its own extraction.

The changeable layers are Metal1 to Metal3 with Via1 and Via2; ``ECO_LAYERS`` widens them by a layer pair
where a change cannot be routed within them. ``make eco_masks`` compares the merged GDS layer by layer
with release 1.4's and fails if a layer other than the drawn Metal1 to Metal3, Via1 and Via2 differs. The
ECO's sign-off configurations freeze ``base_layers``, ``pins``, ``pin_order`` and ``outline`` against the
released DEF, and list the held masks (Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1) under ``layers``.
Their equivalence and RTL checks read the patched copy of the sources, which make writes from
``eco/NAME.patch`` with its own design file. ``eco/eco.mk`` runs the stage for a change named by ``ECO``.

Release 1.5 was this stage with the ELEMENTS fix on release 1.4's database, with a base check that held
the rebuilt release 1.4 to its released DEF and GDS (all at 063f156). The main line has carried the fix in
``rtl/`` and ``tb/`` since release 1.6, so the change's own files left it; ``runs/22_metal_eco_trial.rst``
is the record of the first trial, which routed the changed nets whole and changed nine masks, and
``runs/24_release_1_5.rst`` that of the release. The stage last ran there.

Functional ECO
--------------

Release 1.1's stop-on-fail option was made as a functional ECO on release 1.0's final database, so that
every placed cell and routed wire that the change did not need stayed as it was. The RTL and testbench
change was kept as a patch, applied by make to a copy of the sources, and a layout script carried it, mapped
by hand, onto the routed netlist: 40 gates, three scan flops and six tap buffers, with 98 nets routed
again. Its sign-off held a ``[frozen]`` table against release 1.0's DEF. ``runs/13_stop_on_fail_eco.rst``
is the record, and commit c1ce3d9 holds the patch, the script and their make rules.

The change is now part of ``rtl/`` and ``tb/``, which equal release 1.1's patched copy byte for byte, so the
main line builds one layout with the option from synthesis onwards, and the ECO's files have left it.
