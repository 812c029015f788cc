Hold-cell census of release 1.0
===============================

The hold repairs of release 1.0 left 2,358 cells named ``hold*`` in the layout, 24,360 um2 or 3.3% of
the 739,029 um2 of standard cells. Before any area or power recovery we wanted to know what each of
them protects and what sets the delay that it adds. ``scripts/hold_census.tcl`` follows every hold cell
forward, through other hold cells and buffers, to the endpoints that it feeds, and sorts those into
classes: an SRAM pin by group and port, a flop's ``SCD`` (a scan hop, or a ``scan_in`` port into the
first flop of a chain), a flop's ``D`` by launching and capturing clock or from an input port, and
output ports. Logic on the way is walked through and counted. It then times the worst hold path into
every endpoint and through every cell, in both modes at the fast corner with sign-off's SPEF of each
corner, and splits each path into clock skew, uncertainty, pessimism removal, library hold time and data
delay. A cell takes the class of the endpoint of the worst hold path through it. ``make hold_census``
runs it and writes ``hold_census.txt`` and a list of the cells (``hold_census_cells.txt``) to
``$(BUILD)/reports``.

The figures below come from the final database of the release run, the clean checkout of 4545674 that
the record of release 1.0 describes, read with the parasitics of that run's own sign-off folder:

.. code-block:: text

   make hold_census THREADS=4 BUILD=<release checkout>/build/fbist \
     SIGNOFF_OUT=<release checkout>/build/signoff/fbist

Its DEF (SHA-256 beginning 63a2bf4a6d8a36f9) is the one that sign-off's report of that run names, and
its counts by cell type are those in the closure sign-off record, section Worst paths. The ``build/`` of
our working checkout held an older layout at the time (2,303 hold cells and +54 ps of sign-off hold,
the figures of 8481e21), so a plain ``make hold_census`` there would have counted a different layout.
The census took 10 s of wall time and 1.6 GB on 4 threads, and a second run gave identical files. Its
worst functional endpoint is the one that sign-off reports, ``g_bank[1].u_log.u_macro/A_DIN[19]`` at
+41 ps.

.. code-block:: text

   2358 hold cells, 24360.1 um2, 2470 endpoints; 186 cells pad endpoints of more than one class
   class                         cells  area_um2 endpoints func_wst func_med shft_wst shft_med via_logic
   SRAM A_DIN                      509    7030.8       349     +41    +138       -       -        0
   scan hop (SCD)                  523    4517.9       511    +109    +152    +109    +152        0
   class                         mode   skew uncert   crpr library   need   data hold_cl lib_min lib_max
   SRAM A_DIN                    func   -100    +50    -23   +359   +285   +169    +255    +269    +395
   scan hop (SCD)                func   +114    +50    -23    -92    +49   +141     +64    -118     -88

Classes
-------

Slack is that of the endpoints in each class, in ps at the fast corner. The last column estimates each
cell without its chain: the slack of the worst hold path through the cell less the delay of all hold
cells on that path, with loads unchanged. The shift mode times no SRAM pin, since the macros are held
disabled in scan test.

.. list-table::
   :header-rows: 1

   * - class
     - cells
     - area (um2)
     - endpoints
     - func worst / median
     - shift worst / median
     - cells whose path keeps 0 ps without them
   * - SRAM ``A_DIN``
     - 509
     - 7,031
     - 349
     - +41 / +138
     - 
     - 29
   * - SRAM ``A_ADDR``, ``B_ADDR``
     - 142, 84
     - 1,776, 1,174
     - 94, 61
     - +76 / +155, +82 / +172
     - 
     - 26, 4
   * - SRAM ``A_BIST_ADDR``, ``B_BIST_ADDR``
     - 99, 79
     - 1,305, 1,034
     - 107, 64
     - +83 / +175, +77 / +182
     - 
     - 1, 13
   * - SRAM ``A_BM``, ``A_BIST_DIN``
     - 18, 10
     - 227, 131
     - 80, 273
     - +109 / +197, +100 / +547
     - 
     - 3, 4
   * - SRAM ``A_MEN/WEN/REN``, ``A_BIST_EN/MEN/WEN/REN``
     - 3, 7
     - 22, 51
     - 3, 5
     - +68 / +139, +142 / +157
     - 
     - 3, 7
   * - scan hop (``SCD``)
     - 523
     - 4,518
     - 511
     - +109 / +152
     - +109 / +152
     - 523
   * - ``scan_in`` port to ``SCD``
     - 7
     - 51
     - 5
     - +81 / +105
     - +81 / +105
     - 7
   * - flop ``D``, input port to ``clk``
     - 414
     - 3,005
     - 299
     - +100 / +148
     - +100 / +148
     - 414
   * - flop ``D``, ``clk`` to ``clk``
     - 255
     - 2,422
     - 289
     - +104 / +156
     - +104 / +156
     - 255
   * - output port
     - 154
     - 1,132
     - 141
     - +118 / +150
     - +118 / +150
     - 154
   * - flop ``D``, ``aclk`` to ``clk``
     - 51
     - 457
     - 186
     - +220 / +498
     - +220 / +498
     - 51
   * - flop ``D``, ``aclk`` to ``aclk``
     - 3
     - 25
     - 3
     - +99 / +102
     - +99 / +102
     - 3

No endpoint fell into the other class (flop ``SCE`` or reset pins, clock gates), and no cell was left
without a class. The SRAM classes hold 951 cells and 12,750 um2, and the flop and port classes 1,407 cells
and 11,610 um2. By type the SRAM pins take most of the delay cells (``A_DIN`` alone has 386 of the 826,
295 of them ``dlygate4sd3_1``), while the flop and port classes are 1,206 ``buf_1`` out of 1,407. A scan
hop has 1.02 cells on average, so its padding is one small cell per hop.

What sets each class
--------------------

Each figure is the mean over the worst path into every endpoint of the class, in ps, in the functional
mode. The need is what the data path must exceed (skew plus uncertainty plus pessimism removal plus
library hold time), and the data delay counts everything from the launch clock pin except the hold
cells.

.. list-table::
   :header-rows: 1

   * - class
     - clock skew
     - uncertainty
     - pessimism removal
     - library hold
     - need
     - data delay
     - hold cells
   * - SRAM ``A_DIN``
     - -100
     - +50
     - -23
     - +359
     - +285
     - +169
     - +255
   * - SRAM ``A_ADDR``
     - -95
     - +50
     - -24
     - +313
     - +244
     - +184
     - +216
   * - scan hop
     - +114
     - +50
     - -23
     - -92
     - +49
     - +141
     - +64
   * - flop ``D``, input port to ``clk``
     - +123
     - +50
     - 0
     - -92
     - +81
     - +177
     - +59
   * - flop ``D``, ``clk`` to ``clk``
     - +121
     - +50
     - -24
     - -94
     - +52
     - +139
     - +75
   * - output port
     - +93
     - +50
     - -33
     - 0
     - +110
     - +202
     - +57
   * - flop ``D``, ``aclk`` to ``clk``
     - +29
     - +150
     - 0
     - -106
     - +72
     - +468
     - +97

The SRAM classes are set by the macros' own hold time. At the fast corner the library asks 269 to 395 ps
at ``A_DIN`` and 272 to 331 ps at ``A_ADDR`` (the ``A_DIN`` table of the 256x32 two-port macro runs from
0.396 ns at the sharpest slew down to 0.233 ns at 0.2 ns). The macro clocks arrive about 100 ps ahead of
the launching flops, which takes that much off, and the pessimism removal takes another 23 ps. A flop
and a short wire give 169 ps, so these cells are needed. Without them the median ``A_DIN`` path would
miss by 155 ps, and only 90 of the 951 SRAM cells sit on a path that would still meet.

Every other class is set by clock skew between flops of one clock and by the 50 ps of uncertainty, not by
a library figure. Nearly all of these endpoints are in the compare lanes (251 of the 255 ``clk`` to ``clk``
cells, 482 of the 523 scan hop cells and 408 of the 414 input port cells), where the stage flops sit
behind their lane clock gates and capture 114 to 123 ps after the flops and the mean arrival that launch
into them. Scan hops have no logic between the flops (511 of 511 endpoints). The input ports are the
flash read data, with a minimum input delay of 0 at the mean clock arrival. The output ports are the flash
outputs on the south edge and, with 24 cells, the fuse port on the east edge. The ``aclk`` to ``clk``
cells pad the AXI write address and data into ``u_regs`` and its configuration registers. There the
150 ps of inter-clock uncertainty (50 ps plus the 100 ps of port skew) is far below a data delay of
468 ps. The three ``aclk`` to ``aclk`` cells sit on the stages of the ``aclk`` reset synchronizer.

In all of these classes the data delay already exceeds the need. The cells are there because the repair
after the clock tree and the one in the route stage both pad every endpoint to a hold margin of 0.1 ns
at their own estimate, which was chosen for the SRAM pins. By the estimate above all 1,407 cells of the
flop and port classes could go with every path still at 0 ps or more (1,389 of them at 30 ps or more),
the least being +14 ps from a ``scan_in`` port and +15 ps on a scan hop. As a cross-check we
removed all 1,407 from the release database in memory, with ``remove_buffers`` in the layout tool and
placement parasitics on both sides (a throwaway script, not kept). The worst fast-corner hold went from
+0.10 to +0.04 ns in both modes. At the slow corner hold stayed at +0.22 ns in the functional mode and
went from +0.28 to +0.22 ns in shift, and setup stayed at +1.14 ns.

Where they sit
--------------

Nearly every SRAM cell (942 of 951) is within 50 um of its macro, at the pin edge, and the two image
stores carry the most (``u_image_lo`` 181 and ``u_image_hi`` 130). The flop and port cells lie in the
rows. On a 6 by 4 grid of the die, with tiles of 402 by 377 um, 1,429 of the 2,358 cells are in the
southern row of tiles, which holds the lane band, the source strip and the image row.

.. list-table::
   :header-rows: 1

   * - tile row, north to south
     - west
     - 
     - 
     - 
     - 
     - east
   * - logger columns and program stores (north)
     - 95
     - 43
     - 5
     - 123
     - 81
     - 91
   * - logger columns, code table and centre
     - 87
     - 82
     - 38
     - 52
     - 54
     - 83
   * - upper image row, centre and fuse port
     - 3
     - 20
     - 36
     - 11
     - 1
     - 24
   * - lanes, source strip and image row (south)
     - 275
     - 466
     - 229
     - 365
     - 94
     - 0

.. list-table::
   :header-rows: 1

   * - macro
     - hold cells of its SRAM classes
     - worst / median slack, func (ps)
     - mean skew (ps)
   * - ``u_image_lo.u_macro``
     - 181
     - +96 / +181
     - -86
   * - ``u_image_hi.u_macro``
     - 130
     - +80 / +197
     - -113
   * - ``g_bank[0..3].u_log.u_macro``
     - 63, 77, 62, 94
     - +58, +41, +69, +66 worst
     - -113, -94, -112, -53
   * - ``g_bank[0..3].u_colcnt.u_macro``
     - 42, 37, 41, 40
     - +106, +77, +104, +76 worst
     - -114, -133, -64, -73
   * - ``u_prog_even``, ``u_prog_odd``, ``u_code``
     - 65, 65, 54
     - +119, +116, +89 worst
     - -115, -117, -132

Proposals for a recovery
------------------------

None of these was made. Each needs a layout run and a whole sign-off before it counts.

* Flop and port classes (1,407 cells, 11,610 um2). Keep the 0.1 ns hold margin at the SRAM pins only and
  repair the rest to a smaller one, for example the 0.05 ns of the ECO round. The repair takes one margin
  for the whole design, so one way to try is to repair with the smaller margin while the SRAM clock pins
  carry the difference as extra hold uncertainty, set for the repair alone.
* Scan hops in the lanes (523 cells). Shift runs at 40 ns with 27.28 ns of setup slack at sign-off, so
  the chains within each lane can be stitched in order of falling clock arrival, and each hop then
  launches from a flop whose clock comes no earlier than that of the flop it feeds. A delay cell per
  hop gains nothing here, since there is about one cell per hop already, 418 of them ``buf_1``.
* Flash read data and output ports (568 cells). Their need comes from the minimum input and output
  delays of 0 ns. The flash's real hold figures at its pins would replace them where they are larger.
  We have none, and we assume none.
* Lane ``D`` paths (255 cells). The 121 ps of skew comes from the lane clock gates and the extra tree
  levels behind them. Balancing the gated branches against the ungated stage flops would cut it. The
  margin change alone clears them by the estimate.
* SRAM pins (951 cells, 12,750 um2). Take skew to the macros. Each 0.1 ns by which the SRAM clock pins
  arrive later takes about 0.1 ns of padding off, and costs the same on the read path from ``A_CLK``,
  which sets setup at +1.352 ns at the slow corner. The repair after the tree only keeps these pins from
  running more than 0.5 ns ahead, and the median ``A_DIN`` cell path lacks 155 ps without its chain. The
  123 ``buf_1`` on ``A_DIN`` could also give way to fewer delay cells. Since the library hold time falls
  with input slew, weaker drivers at the SRAM pins would lower the need as well, where setup allows.

What was not checked
--------------------

The estimate without the hold cells takes loads and wires as they are. The in-memory removal checked the
flop and port classes together with placement parasitics only, without a reroute, an extraction or the
typical corner. No repair or flow script was changed, and no layout was built. The census reads the fast
corner only. It covers cells named ``hold*`` and not the buffers that other repairs left on the same
paths. Power was not estimated, only area. Where a cell pads endpoints of several classes (186 cells), it
counts once, in the class of its worst path.

The script was seen to fail on bad inputs, each time with exit status 1 and no report left behind:

.. code-block:: text

   5_1_cts.odb:                  hold_census: FAIL, no hold cells (hold*) in .../5_1_cts.odb
   no sign-off folder:           hold_census: FAIL, cannot read the SPEF of the slow corner, ...
   fast SPEF cut at 2 MB:        hold_census: FAIL, cannot read the SPEF of the fast corner, ...
   SPEFs of the older layout:    hold_census: FAIL, 443 hold cells drive nets without parasitics in func_fast
   hold12434/X disconnected:     hold_census: FAIL, 1 unclassified: hold12434 (no timed endpoint)
