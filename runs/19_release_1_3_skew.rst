Release 1.3: the skew targets, found by cause
==============================================

Release 1.3's first layout (final DEF MD5 ``f7f002602cd5e065502fad992aaf4c1b``, commit abb9e28) missed two
of release 1.2's skew targets in ``make check_skew``: the flash input class at +74 ps (slow) and +48 ps
(fast) of mean nominal skew against 30, and two SRAM clock pins outside 0.30 to 0.40 ns at the fast
corner (``g_bank[1].u_colcnt`` ``A_BIST_CLK`` +408 ps, ``u_image_hi`` ``A_CLK`` +271 ps). Four tree builds
with other capture and SRAM leads missed as well (``17_release_1_3_timing.rst``). This record reads the
two misses down to their causes on that layout, and gives the two changes and their result.

Flash input class: the check's reference
----------------------------------------

The class's skew counts from the port budget reference, the register that the constraints take as the
input ports' clock reference (``at_mean_arrival``, nearest the clock's mean arrival). Sign-off times each
corner in a session of its own and names that register in the constraints it writes (``effective.sdc``
in its timing folders). The check took the register from its own session, which holds all corners and
reads the constraints before its scenes have their parasitics. The two differ (sign-off's 130 MHz run
of the first layout, halfway arrivals in ps, printed by the changed check):

.. code-block:: text

   clock  scene        paths    early   spread     mean  signoff  session  sign-off reference / session reference
   clk    func_fast      549     +783     0.73     +865     +866     +824  u_background.pattern_d3[22]$_DFF_PP0_/CLK / g_bank[0].u_logger.log_overflow[11]$_DFFE_PP0P_/CLK
   clk    func_slow      497    +1783     2.27    +1948    +1948    +1876  g_bank[0].u_logger.recent_count2[3]$_DFF_PP0_/CLK / u_code.u_port.g_din.din_q[24]$_DFF_P_/CLK
   aclk   func_fast       60     +824     0.59     +858     +856     +866  u_axi.toggle_q$_DFFE_PN0P_/CLK / u_axi.rdata_q[11]$_DFFE_PP0P_/CLK
   aclk   func_slow       60    +1820     1.40    +1909    +1909    +1915  u_axi.req_addr[13]$_DFFE_PP0P_/CLK / u_axi.rdata_q[13]$_DFFE_PP0P_/CLK

Sign-off's reference lies within 1 ps of ``clk``'s mean arrival; the session's lay 72 ps (slow) and 42 ps
(fast) below it. The 548 capture registers arrive 6.5 ps (slow) and 7.9 ps (fast) after the mean of the
7,116 ``clk`` registers, on the routed layout with sign-off's parasitics as on the routed database with
the route stage's (a probe script, not committed); on placement estimates after the tree they read
-38 / -31 ps. The +74 / +48 ps were the reference's offset, not the tree's.

``scripts/clock_skew.tcl`` (b2310a9) now takes sign-off's reference for each mode and corner from
sign-off's constraints beside the parasitics that it reads, and lists both references. On the same
layout and parasitics the flash input class reads +2 / +6 ps (functional and shift), the ``aclk`` port
class -1 / -1 ps, and the other classes are unchanged. Two bad inputs make it fail: a sign-off folder
without timing folders (``cannot read sign-off's constraints of func_slow``) and constraints that name
two references for ``clk`` (``sign-off's constraints of func_slow give 2 reference registers for clk's
ports``). The limit of 30 ps is unchanged.

The flow's own sessions and the gap script take their port reference the same way as the check did
(``flow/modes.tcl`` reads the constraints before the scenes get parasitics, and a session of several
corners takes one register for all), as review row 44 records. Their port paths are timed from a
register up to 72 ps before sign-off's; the ECO round's bound against sign-off's slack holds, since no
port path sets the worst slack. The flow is unchanged.

SRAM clock pins: estimates against extraction
---------------------------------------------

``flow/repair_post_cts.tcl`` trims each SRAM clock pin into the window on placement estimates after the
tree. Advance of the two pins at the fast corner (ns), from ``sram_advance`` of that stage on each
database (a probe script, not committed):

.. list-table::
   :header-rows: 1

   * - pin
     - after the tree, estimates
     - routed, route stage's sign-off extraction
     - final, sign-off (check)
   * - ``u_image_hi`` ``A_CLK`` (behind a trim buffer)
     - 0.371 (pin 0.548, launchers 0.919)
     - 0.273 (pin 0.584, launchers 0.857)
     - 0.271
   * - ``g_bank[1].u_colcnt`` ``A_BIST_CLK``
     - 0.388 (stage's launcher set: every ``A_`` input)
     - 0.388
     - 0.408 (check's set: the launchers of the inputs that the pin captures)

The estimates put ``u_image_hi``'s 84 launchers 62 ps later and its pin 36 ps earlier than the
extraction: the trim buffer that the stage put in front of the pin, which read above 0.40 ns on the
estimates, left it 29 ps behind the window on the extracted wires. The bank 1 pin differs by the launcher set: the tree stage averages the
launchers of every input of the port, the check those of the inputs that the pin captures (10 BIST
launchers for ``A_BIST_CLK``).

``flow/eco.tcl`` (7b02eb6) now trims the pins again in the ECO round, on sign-off's extraction of the
routed database and with the check's launcher sets: a pin above 0.40 ns gets an ``sg13g2_buf_2`` at the
pin, and a pin below 0.30 ns loses the tree stage's trim buffer in front of it, each only where the
buffer's delay keeps the pin inside. The tree and its leads are unchanged.

The change was judged on the first layout's routed database (``6_route.def`` MD5
``a455c0e212488bc3a13cd23a5c6ae010``, rebuilt byte for byte in a scratch build at 8 threads):

.. code-block:: text

   u_image_hi.u_macro/A_CLK                   0.272  behind; trim buffer taken out (0.045 ns), about 0.316
   g_bank[1].u_colcnt.u_macro/A_BIST_CLK      0.407  ahead; sram_clock_eco12993 in front (0.044 ns), about 0.364
   [INFO RSZ-0046] Found 15 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 15 hold buffers.
   ECO: 43 nets to route again

The round had inserted 27 hold buffers on the same database before the change. Sign-off's slack check of
the result with the 130 MHz configuration (``signoff run signoff/fbist_130.toml --only slack``, 58 s):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 57 s
   figures: period_ns=7.692 setup_slack_ns=0.63571 hold_slack_ns=0.01055

``make clock_skew MAX_MEAN_SKEW_PS=30 SRAM_ADVANCE_PS=300,400`` on that result, with those parasitics:
``PASS every limit``; flash input class +2 / +6 ps, clk to clk +2 / +5, scan hops -0 / +0; the 52 SRAM
clock pins at 0.315 to 0.396 ns at the fast corner (``u_image_hi`` ``A_CLK`` 0.315,
``g_bank[1].u_colcnt`` ``A_BIST_CLK`` 0.360). Setup at 130 MHz rose from +0.528 to +0.636 ns, since the
worst path starts at ``u_image_hi``'s clock, now 45 ps earlier.

A candidate with both changes
-----------------------------

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on a clean clone of 7b02eb6 (4,051 s) rebuilt the same
final DEF as the scratch build (MD5 ``08ccb2d199f0f5848752665d7d109d23``) and passed both configurations
(SIGNOFF PASS of ``fbist`` and ``fbist-130``, 29 checks each; setup +0.636 ns at 130 MHz and +1.639 ns at
115 MHz, hold +0.0106 ns).
Our checks passed but one, the trunk check:

.. code-block:: text

   FAIL trunk_width_clk    clk: 449 trunk nets, 1061 leaf nets; 0 without the rule, 1 with narrow wire, 0 routed below Metal3, 0 unrouted; 134844 um wide, 1011 um of pin access
     clk clknet_leaf_23_clk_trunk11517: 14.7 um of narrow wire on Metal3 to Metal5
   hold_census: PASS 114 hold cells, limit 1000
   clock_skew: PASS

The net drives ``g_bank[1].u_colcnt``'s ``A_CLK`` and, before the round, its ``A_BIST_CLK`` and a trim
buffer of the tree stage, so it already carried the wide rule. The round put its buffer in front of
``A_BIST_CLK`` alone; the net lost a pin and was routed again, and beside the new default-width net into
the neighbouring pin the router gave it 14.7 um of Metal4 at the default width (its segments, read from
the database: Metal4 0.2 um wide for 14.7 um, where the routed database had 19.3 um at 0.4 um). The
round's buffer now takes the store's other clock pins on the net along where each stays inside the window
(bfe61b9), so the trunk ends at the buffer. On the same routed database the trunk check passes (449
``clk`` trunk nets, none narrow), ``make check_skew`` passes (``A_CLK`` 0.329 ns, ``A_BIST_CLK`` 0.357 ns
at the fast corner) and sign-off's slack check at 130 MHz reads setup +0.636 ns and hold +0.0106 ns. The
recorded rows of this candidate were not kept.

The release layout is built and signed off from a clean checkout in ``20_release_1_3.rst``.
