Hand-off views
==============

``make handoff`` gathers the views of the routed block into ``build/fbist/handoff/``. It reads the final
database of the layout flow and the output of sign-off's last whole run on that database, and reruns no
flow stage. Every file is rebuilt each time, and the target fails if one is missing or empty, or if the
reading check below finds the views at odds with each other. Nothing in the folder is kept in the
repository. Its ``README.rst`` lists each file, the step that made it, the commit, and whether the tree
was clean.

A metal-only ECO is handed off the same way from its own layout: ``make eco_handoff`` runs the same
target with the ECO's final database, its two sign-off folders and its power runs (``make eco_power``),
and quotes the ECO stage's and its merge's stamps. Release 1.5 was handed off so, at 063f156.

Contents
--------

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - source
   * - ``fbist.gds``
     - layout with the kit's cell and SRAM layouts merged in
     - the merge after the finish stage
   * - ``fbist.lef``
     - abstract
     - ``flow/handoff.tcl``, step ``abstract``
   * - ``fbist.v``
     - routed netlist, fill cells left out
     - the finish stage
   * - ``fbist_slow.spef``, ``fbist_typical.spef``, ``fbist_fast.spef``
     - parasitics at each RC corner
     - sign-off's extraction of the same layout, unchanged
   * - ``fbist_func.sdc``, ``fbist_shift.sdc``, ``fbist_func_130.sdc``
     - constraints of each mode, every figure resolved; ``func`` at 115 MHz, ``func_130`` the functional
       mode at 130 MHz (scan shift is the same at both grades)
     - ``flow/handoff.tcl``, step ``sdc``, once at each grade (``CLK_PERIOD_NS``)
   * - ``fbist_MODE_CORNER.lib`` (nine)
     - timing view of each mode (``func``, ``shift``, ``func_130``) at each corner, each written in a
       session that holds one corner
     - ``flow/handoff.tcl``, step ``view``
   * - ``fbist_workload.saif``
     - switching activity of the peak workload
     - ``scripts/activity_saif.py``
   * - ``fbist_power.txt``
     - power at each corner with that activity, at 115 MHz, and sign-off's power at each corner at
       130 MHz
     - sign-off's power runs, then ``flow/handoff.tcl``, step ``power``, as a cross-check
   * - ``ir/VDD.log``, ``ir/VSS.log`` and their ``.voltage.csv`` and ``.current.csv``
     - static IR drop, node voltages and grid currents
     - sign-off's power-grid analysis, unchanged
   * - ``em.txt``, ``em_130.txt``, ``em_130_fast.txt``
     - electromigration against the derated limit, with the tap table, at 115 MHz (typical) and at
       130 MHz (typical and fast)
     - ``make check_em``, ``make check_em_130``, the 130 MHz fast-corner power run

Abstract
~~~~~~~~

The abstract is written from the final database with the keep-out's TopMetal2 obstruction removed in
that session alone, because TopMetal2 belongs to the chip. Every layer that the block draws on, Metal1 to
TopMetal1, is closed over the block. Shapes within 5 um of the edge are written as drawn, so that the
router at the chip can reach the signal pins. Nothing is blocked on TopMetal2 or on TopVia2, so the
chip's straps can cross the block and drop onto the ten TopMetal1 taps.

The fuse keep-out at the south-east corner belongs to the chip, which places the flash redundancy fuse
bank and its wires there. The router writes its abstract over the whole rectangle, so
``scripts/abstract_outline.py`` cuts every obstruction back to the edges of the keep-out, which it reads
from the final DEF's placement blockage. It then adds the block's true outline, the rectangle less the
keep-out, as an obstruction on the OVERLAP layer, so that the chip's placer sees the corner as outside the
block. ``SIZE`` stays the bounding rectangle.

.. list-table::
   :header-rows: 1

   * - layer
     - in the abstract
   * - Metal1 to Metal5
     - closed, with the drawn shapes kept near the edges and the signal pins open at the edge
   * - TopMetal1
     - closed; the taps are the VDD and VSS pins
   * - TopMetal2, TopVia2
     - open over the whole block
   * - keep-out (south-east corner)
     - free on every layer, and outside the OVERLAP outline

Note that the tap pins lie under the TopMetal1 obstruction, as the grid's straps run into them. A chip
tool that refuses a via onto a pin overlapped by its own cell's obstruction will not connect them.

Timing views and constraints
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each Liberty view is written in a session that holds one corner's libraries and that corner's SPEF
alone, as in the finish stage. The finish stage's own views are read on the flow's extraction, which
has one RC corner. The hand-off views are read on sign-off's parasitics instead, so that the fast view
sees the fast corner's wires. Sign-off extracts once and writes each corner with its own capacitance
unit (``*C_UNIT`` 1.12 pF at slow, 1 pF at typical and 0.88 pF at fast). A reader that ignores a
fractional unit would see typical wires at every corner. The flow does not write corner SPEF itself,
since its extraction rules hold one corner and sign-off's files are the ones that timing was closed on.

The constraints are read as in the layout stages, with the tree built and sign-off's parasitics loaded,
and written out by ``write_sdc``. The port budgets then appear as plain delays with ``-reference_pin`` on
the clock pin of the register whose arrival stands for the mean. ``write_sdc`` names the slow library in
every ``set_driving_cell``; that name is dropped so that the file can be read at any corner. The views are
written from the same files without their ``set_driving_cell`` lines.

Activity and power
~~~~~~~~~~~~~~~~~~

Sign-off measures the workload's activity on the routed netlist over the read element (5795.218 to
77059.438 ns, 8192 cycles) and keeps it as a density and duty for every pin. ``scripts/activity_saif.py``
writes the same figures as SAIF, with 1 ps units, the ports at the top and each leaf pin under its
instance.

``fbist_power.txt`` first gives sign-off's power of that activity at each corner: the typical figure of
the whole sign-off run and the slow and fast ones of ``make power_read`` with ``POWER_CORNER`` set, which
the hand-off needs before it runs. These are the figures that the IR and EM results rest on, and the
ones to budget with. Below them it gives the router's own power analysis of the SAIF at each corner, which
reads every one of the 125,688 pins of the SAIF but comes out about a fifth lower (release 1.2):

.. list-table::
   :header-rows: 1

   * - corner
     - sign-off
     - the router, from the SAIF
   * - slow (1.08 V, 125 C)
     - 53.87 mW
     - 42.92 mW
   * - typical (1.20 V, 25 C)
     - 64.38 mW
     - 51.06 mW
   * - fast (1.32 V, -40 C)
     - 78.24 mW
     - 62.16 mW

On release 1.0's layout, clock, combinational and macro power agreed within 0.1 mW at the typical corner. The whole difference is
the internal power of the flops, and its cause is found: the two analyses read the Liberty's
unconditioned ``internal_power`` groups differently (``doc/power.rst``, section Sign-off's power and the
router's). Sign-off's figures are the ones to budget with. Note also that stock
OpenROAD's SAIF reader matched only 80,798 of an earlier layout's 129,755 pins, because it does not find
instance names that hold escaped brackets. A chip flow on that reader would take the remaining pins'
activity from propagation (63.92 mW at typical in that trial).

Reading the views
-----------------

``scripts/check_handoff.py`` reads the folder as the chip will, prints one line for each check, and exits
with 1 if any check fails or cannot run. Both hand-off targets run it last.

.. list-table::
   :header-rows: 1

   * - check
     - passes when
   * - provenance
     - the DEF and GDS hash to the inputs of sign-off's report, so the SPEF, IR and activity belong to them
   * - abstract_size
     - the GDS top cell spans exactly the LEF's SIZE from the origin
   * - abstract_pins
     - every LEF pin is drawn on its layer's pin datatype with its label, and every label is a LEF pin
   * - abstract_blockages
     - no drawn Metal1 to TopMetal1 shape of the flattened GDS lies outside the LEF's obstructions and
       pins, TopMetal2 has no obstruction, pin or drawn shape, and TopVia2 is not blocked
   * - abstract_keepout
     - the keep-out of the final DEF holds no obstruction, pin or shape of any layer in the LEF and the
       flattened GDS, and the OVERLAP outline is exactly the rectangle less the keep-out
   * - abstract_ports
     - the LEF's signal pins are the netlist's ports with the same directions, and the supplies are VDD
       and VSS
   * - sdc_MODE
     - the file runs in a Tcl interpreter that knows only the SDC commands (so ``source``, ``proc``,
       ``expr`` or a variable fails it), every port it names is a netlist port, every pin's instance is a
       netlist instance, and every clock it names is created in it
   * - liberty_MODE_CORNER
     - the view holds one cell with the netlist's ports and directions, its clock pins are the SDC's clock
       ports, its library conditions are the corner's, every input with a delay has a setup check and
       every output a clock-to-output arc against that delay's clock, and ports under case analysis have
       no arcs
   * - liberty_corner_order
     - the mean clock-to-output delay rises from fast to typical to slow in each mode
   * - spef_CORNER
     - every net of the SPEF is a netlist net, every net with two or more connections has parasitics,
       and every instance it names is in the netlist
   * - spef_corners
     - the capacitance units differ and rise from fast to slow
   * - saif_annotation
     - every pin was annotated from the SAIF in each corner's power session

In scan shift ``test_mode`` holds the flash commands idle and ``fuse_valid`` low, and ``fuse_ready`` is only
read together with ``fuse_valid``. These ports have no arcs in the shift views, and the Makefile lists
them, so that the check fails if one of them gains an arc.

``make handoff_bad`` runs ``tests/cases/handoff_bad.py``, which writes a copy of the folder with a
TopMetal2 obstruction and the keep-out closed on Metal3 in the LEF, a ``source`` line and an ``expr`` in
the functional SDC, a renamed port in the slow functional view, and a renamed net in the fast SPEF. The
target passes only when the check fails the copy on exactly abstract_blockages, abstract_keepout,
sdc_func, liberty_func_slow and spef_fast.

Results
~~~~~~~

``make handoff`` on a clean checkout of release 1.0 (commit 4545674), after ``make signoff`` and the
read element's power runs at the slow and fast corners there, passed all 20 checks
(``runs/11_release.rst``). Release 1.2's hand-off from a clean checkout of 7bc9398 passed the
same 20 checks (``runs/16_release_1_2.rst``). Release 1.4's hand-off, with the views of both grades, from a
clean checkout of 79b4d45 passed 24 checks and wrote 30 files (``runs/23_release_1_4.rst``); its release
notes say what changed for the chip (``doc/release_notes.rst``). Release 1.8's hand-offs, from the clean
checkout of bf4b530 after its sign-offs, passed 24 checks each and wrote 31 files
(``runs/30_release_1_8.rst``). Release 1.9's main hand-off, from the clean checkout of 48c870b after its
sign-off, passed the same 24 checks and wrote 31 files, ``make handoff_bad`` failed the check on exactly its
five faults, and ``make views_compare`` against release 1.8's hand-off kept every arc of the nine views
(none lost or gained, values moved by up to 1.13 ns at slow, ``scan_in[14]``'s setup) and the abstract's
size and all 957 pins (``runs/31_release_1_9.rst``).

Release 1.10's main hand-off, from the clean checkout of cebf42e after its sign-off, passed the same 24
checks and wrote 31 files, and ``make handoff_bad`` failed the check on exactly its five faults. ``make
views_compare`` against release 1.9's hand-off lost no arc. Each of the nine views gained two arcs on
``clk``, ``max_clock_tree_path`` and ``min_clock_tree_path`` (``negative_unate``), from the reset notice's
flop on the falling edge, and the six functional views gained a third, the ``setup_falling`` check of
``rst_n``. Values of the shared arcs moved by up to 1.04 ns at slow (``scan_out[4]``'s clock-to-output).
The compare left out the tables that changed shape (191 to 436 a view). The abstract kept its size and
all 957 pins, with new antenna figures on 526 pins. Release 1.10's square hand-off, from the clean
checkout of dc52ddc after the square's sign-off, passed the same 24 checks and wrote 31 files, and
``make handoff_bad OUTLINE=square`` failed the check on exactly its five faults. Its views were compared
with the main layout's views of release 1.10 (release 1.8's square hand-off was no longer at hand): no
arc lost or gained in any of the nine views, and all 957 pins equal by name, direction, use and layers.
The table gives the main layout's readings (``runs/32_release_1_10.rst``).

.. list-table::
   :header-rows: 1

   * - reading
     - result
   * - outline
     - 2412.96 x 1508.22 um in both the LEF and the GDS
   * - pins
     - 955 signal pins and 2 supply pins (VDD, VSS) with 10 taps, each drawn and labelled in the GDS
   * - blockages
     - Metal1 to TopMetal1 closed over the block, TopMetal2 open, no drawn metal outside the abstract
   * - keep-out
     - x from 1930.08 um, y to 378.00 um, free on every layer of the LEF and the GDS, outside the OVERLAP
       outline
   * - constraints
     - 2887 (func) and 2886 (shift) plain commands, 955 ports named, clocks ``clk`` and ``aclk``
   * - timing views
     - 955 pins each, 951 port delays matched by arcs in the functional views and 935 in the shift
       views, mean clock-to-output 1.532, 2.268 and 3.571 ns from fast to slow
   * - parasitics
     - 36,856 nets in each SPEF, none missing or unknown to the netlist
   * - activity
     - every pin annotated at each corner

Release 1.1
-----------

The files and make targets named in this section are those of commit c1ce3d9. They left the main line
when the change was carried into ``rtl/`` and ``tb/``, and the section stays as the record of that
release.

``make handoff`` (or ``make eco_handoff``) builds the same folder for the stop-on-fail ECO's layout in
``build/fbist_stop_on_fail/handoff``, from the ECO's final database, its sign-off folder
(``build/signoff/fbist-stop_on_fail``) and its power runs (``make eco_power_read`` at the slow and fast
corners). The README quotes the ECO stage's and the ECO merge's input hashes and ends with what changed
for the chip (``eco/stop_on_fail_handoff.rst``) and the table of GDS layers that differ from release
1.0's (``make eco_masks``). The ECO's sign-off report names release 1.0's DEF as well, as the start of its
frozen check, so the reading check's provenance test takes the input whose path equals the DEF's before
one with the same file name. All 20 checks passed on the folder.

What was not read
~~~~~~~~~~~~~~~~~

The check does not compare arc values with sign-off's slack, the SPEF's resistances or coupling, the
abstract's antenna figures, the IR and EM reports beyond their presence, or the GDS beyond the top cell's
extent, pins and metal. No chip-level tool has placed, routed or timed the block from these views.
