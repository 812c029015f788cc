Release 1.10: the reset notice on the falling edge of clk
=========================================================

Release 1.10 mends the reset notice of the AXI slave (design review row 117): its flop samples
``rst_n`` on the falling edge of ``clk``, so that the slave closes its readies before the core reset
takes hold whichever way that flop and the synchronizer's first stage resolve a close fall of
``rst_n``. The netlist gains that flop's clock inverter, and both outlines are laid out again. All
layout runs are at ``THREADS=8``.

Test of the mend
----------------

``make bench_notice`` (also a CI step) rewrites copies of the RTL with ``tests/cases/late_sampler.py``,
in which a flop whose edge comes within 1 ns after a change of ``rst_n`` keeps its old value, and runs
``+test=reset_core`` with each sampler late in turn. Run in the working build at cebf42e:

.. list-table::
   :header-rows: 1

   * - copy
     - stage 1 late
     - notice late
   * - the RTL (notice on the falling edge)
     - pass
     - pass
   * - notice on the rising edge (``tests/cases/posedge_notice.patch``, release 1.9's)
     - pass
     - fail: ``AXI read address taken with the core in reset, at clk edge 4 after rst_n fell``, answered
       SLVERR, for ``rst_n`` falling 0.95 clk periods after an ``aclk`` edge (and the write alike)

A notice taken from stage 1 itself would need no second sampler, but sign-off's crossing check fails it
(run on release 1.9's final DEF with that one connection moved, ``--only crossings``): stage 1 would
feed stage 2 and the slave's register. With a falling-edge flop and its inverter in the same DEF the
check passes.

Layout trials (working build)
-----------------------------

- First layout of the new netlist: sign-off's slack check passed (setup +1.523 ns), but the spare
  report failed on the main layout (logger 3 373.8 um, logger 0 304.0 um from a cluster) and on the
  square (logger 2 317.2 um). ``make spare_moves`` on each placement moved eleven main clusters and five
  square clusters (``doc/floorplan.rst``, Spare cells).
- Second layout: spare reach 272.3 um (main) and 249.1 um (square); the flash capture class read -34 /
  -19 ps (slow / fast) on the main layout, over the 30 ps limit, and ``check_clock`` failed one trunk
  net: the leaf net that fed the falling-edge flop's inverter, which the tree had taken as a register.
  The inverter now stands in a leaf's place on a stage-2 net (``flow/clock_tree.tcl``), and the clock
  scripts count the falling-edge register apart (``scripts/clock_edges.tcl``).
- Third layout (committed as cebf42e): main layout as in the sign-off below. The square read the flash
  capture class -65 / -25 ps and one trunk net (an SRAM trim chain's, 50.5 um tapered to default width by
  the router) narrow. Trials of the square's capture lead: 40 ps gave -67 / -27 ps with every trunk wide,
  and the SRAM window missed by ``g_bank[2].u_colcnt`` A_BIST_CLK at 0.291 ns; a trial at 20 ps was
  stopped unfinished. The lanes read 42 to 96 ps early at slow and 13 to 44 ps at fast in both trials, so
  the lead alone does not bring the class inside the limit. The square stays open.

Sign-off (main layout)
----------------------

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` in one clean clone of cebf42e with an empty
``build/``, 10:30 to 13:12; final DEF MD5 63721462e45610da5a83f3bde02f4992, equal to the working
build's. SIGNOFF PASS ``fbist`` and ``fbist-130``, 29 checks each; every check of our own passed
(``runs/signoff.csv`` holds the rows of this run).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.10 main
     - release 1.9 main
   * - setup, func slow, 115 / 130 MHz
     - +1.760 / +0.757 ns
     - +1.504 / +0.501 ns
   * - setup, func fast, 115 / 130 MHz; shift slow / fast
     - +3.582 / +2.812 ns; +27.18 / +28.78 ns
     - +4.066 / +3.063 ns; +27.04 / +28.69 ns
   * - hold, func fast / slow; shift fast
     - +0.0114 / +0.078 ns; +0.0216 ns
     - +0.0045 / +0.112 ns
   * - hold cells (census)
     - 147
     - 225
   * - cell area
     - 734,765 um2
     - 737,116 um2
   * - workload power at 115 / 130 MHz, typical (sign-off)
     - 58.54 / 66.17 mW
     - 59.33 / 67.07 mW
   * - static drop, 130 MHz typical, own power / 1.25 times
     - 0.403% / 0.503%
     - 0.41% / 0.51%
   * - EM at 1.25 times 130 MHz, Metal1 typical / fast
     - 59.4% / 64.5%
     - 53.0% / 58.2%
   * - skew, ``clk`` to ``clk``; flash input class (slow / fast)
     - +6 / +5 ps; -8 / -2 ps
     - -2 / 0 ps; -1 / -5 ps
   * - ``aclk`` - ``clk`` insertion, slow / fast (check_clock)
     - -51 / +6 ps
     - +18 / +42 ps
   * - trunk nets, ``clk`` / ``aclk``, all wide
     - 528 / 22
     - 592 / 26
   * - spare reach (spare report)
     - 272.6 um
     - 276.7 um
   * - utilization, floorplan / final
     - 52.06% / 54.98%
     - 52.02% / 55.05%

Not run for release 1.10: the power runs at the slow and fast corners and of the MBIST, program and
shift activities (a queue in the working build was stopped before its first run ended), so the power
split, the hand-off (which needs them), the views compare and the tap table; the square's whole
sign-off.
