Release 1.6: sign-off from a clean checkout
===========================================

Release 1.6 is 6047c20. Its first candidate, 99f89eb, passed the same sign-off but drew 0.5 mW more
than release 1.5 in MBIST; 6047c20 copies spread clock gates only over 600 um instead of 250 um and
leads the flash capture registers by 45 ps instead of 70 (``runs/27_release_1_6_tree.rst``). Both runs
are recorded here, the release's run first.

Release run, 6047c20
--------------------

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran from a clean clone of 6047c20 with an empty
``build/`` (1 h 35 min) and ended with ``signoff signoff/fbist.toml signoff/fbist_130.toml: every check
passed``. Its final DEF has MD5 ``26704b9eb1901978630fdac76616c6c4``, equal to the working build's at the
same commit and thread count, in which the read element's power at the slow and fast corners and the
other activities at both grades ran while sign-off ran (``make power_read``, ``power_mbist``,
``power_program``, ``power_shift``). ``make power_split`` at both grades, ``make clock_census``, ``make
handoff`` and ``make views_compare`` against release 1.5's hand-off then ran in the clean clone, on copies
of those power folders. The sign-off rows of both configurations in ``runs/signoff.csv`` come from this
run.

.. code-block:: text

   SIGNOFF PASS fbist: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS fbist-130: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   hold_census: PASS 173 hold cells, limit 1000
   clock_skew: PASS
   PASS spare_report: 801 spare cells, worst reach 298.3 um, spare area 10536 um2
   PASS insertion_slow     aclk - clk = -14 ps at the slow corner (limit 100)
   PASS insertion_fast     aclk - clk = 31 ps at the fast corner (limit 100)

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5
     - release 1.6
   * - workload, 115 MHz: slow / typical / fast (mW)
     - 53.48 / 63.90 / 77.66
     - 48.80 / 58.07 / 70.51
   * - workload, 130 MHz: slow / typical / fast (mW)
     - 60.45 / 72.23 / 87.78
     - 55.16 / 65.64 / 79.70
   * - clock network, typical, 115 / 130 MHz (mW)
     - 17.86 / 20.18
     - 13.92 / 15.73
   * - MBIST, 115 / 130 MHz (mW)
     - 61.16 / 69.14
     - 60.93 / 68.87
   * - program, 115 / 130 MHz (mW)
     - 29.74 / 33.62
     - 27.59 / 31.18
   * - scan shift (mW)
     - 25.44
     - 24.70
   * - setup, func, slow, 115 / 130 MHz (ns)
     - +1.431 / +0.428
     - +1.618 / +0.615
   * - setup, func, fast, 115 MHz; shift slow / fast (ns)
     - +4.028; +27.17 / +28.74
     - +3.776; +27.12 / +28.79
   * - hold, func / shift, fast / slow (ns), both grades
     - +0.0103 / +0.0104, +0.026 / +0.130
     - +0.0108 / +0.0120, +0.069 / +0.150
   * - TNS, both modes, both corners, both grades
     - 0
     - 0
   * - cell area (um2)
     - 729,342
     - 735,587
   * - IR drop, typical, 115 / 130 MHz
     - 0.41% / 0.46%
     - 0.37% / 0.42% at 65.64 mW
   * - EM at 1.25 times 130 MHz, fast: Metal1, Metal5, TopMetal1
     - 60.3%, 55.3%, 11.0%
     - 56.8%, 50.3%, 10.0%
   * - hold cells
     - 261
     - 173
   * - clock skew: scan hop, clk to clk, flash input (slow / fast, ps)
     - +0 / +0, -0 / +5, +5 / +7
     - +0 / +0, +13 / +10, -10 / -29
   * - SRAM clock advance at fast (ns)
     - 0.316 to 0.388
     - 0.302 to 0.383
   * - aclk - clk insertion, slow / fast (ps)
     - +1 / +19
     - -14 / +31
   * - trunk nets double width, clk / aclk
     - 454 / 25
     - 464 / 23
   * - EM at 1.25 times 130 MHz, typical: Metal1, Metal5, TopMetal1
     - 55.0%, 50.2%, 9.9%
     - 54.2%, 45.7%, 9.1%
   * - utilization (ours), floorplan / final
     - 52.1% / 54.8%
     - 52.15% / 55.01%
   * - spare clusters, cells, area, worst reach
     - 22, 765, 10,075 um2, 275.8 um
     - 23, 801, 10,536 um2, 298.3 um
   * - DRC, LVS, antennas
     - 0, clean, 0
     - 0, clean, 0

The census of the final layout (``make clock_census``, 115 MHz sign-off folder) counts 1,513 drivers
(1,254 buffers, 259 gates) against release 1.5's 1,551, a floor of 1,223 and a surplus of 290 (113 at the
leaves, 177 above them), 120 mm of wide and 125 mm of default wire (139 and 108 mm), 13.92 mW of drivers
with their nets in both readings, and clock pins of 23.56 mW in sign-off's reading and 13.77 mW in the
router's. 1,851 registers hold ungated (2,265), 279 of them with an enable. The power split meets every
aim:

.. code-block:: text

   power_split: aim clock_power_mw 13.920 mW, at most 15.8 (aim 15.0): met
   power_split: aim power_mw 58.070 mW, at most 60.9 (aim 60.9): met
   power_split: aim clock_power_mw 15.735 mW, at most 17.9 (aim 17.9): met
   power_split: aim power_mw 65.641 mW, at most 68.8 (aim 68.8): met

``make handoff`` wrote 30 files and its reading check passed 24 of 24. ``make views_compare`` against
release 1.5's hand-off: every arc of all nine views is kept and none is new; values moved by up to 1.70 ns
at slow (``scan_out[12]``'s clock-to-output, with a ``clk`` insertion delay of about 2.1 ns), and the
``aclk`` minimum period of the views rose from 3.55 to 5.15 ns at slow, far below the 15.38 ns of the
fastest grade. The abstract's size and all 957 pins with their shapes equal release 1.5's; the antenna
figures of 490 pins and the obstructions (88 against 103 rectangles) come from the new routing.

Open: the tree holds 290 drivers over the fanout floor, most in the builder's lightly loaded balance
levels above stage 2; about 250 held registers with an enable and 1,259 without one stay ungated; the
hold-cell aim of 150 is missed (173); the spare reach aim of 250 um is missed (298.3 um); the trace's
proposals of a skew check on pairs of gated branches and a narrower SRAM trim in the ECO round were not
taken; the stricter antenna deck of the machine notes was not run on this GDS.


First candidate, 99f89eb
------------------------

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran from a clean clone of 99f89eb with an empty
``build/`` (1 h 32 min). It built the layout, signed it off at both grades and ran every check of our own:
``signoff signoff/fbist.toml signoff/fbist_130.toml: every check passed``. The final DEF's MD5 is
``c946268d3b839460d3ae488e30ed5d95`` and the merged GDS's ``8b62f5978d4896abac0e65787b6ca503``. In the
same clone we then ran the read element's power at the slow and fast corners and the other activities
at both grades (``make power_read``, ``power_mbist``, ``power_program``, ``power_shift``), and after
pulling 26fce6b (the power split's aims and the spare report's bad case, which touch no stage input)
``make power_split`` at both grades, ``make clock_census``, ``make handoff`` and ``make views_compare``
against release 1.5's hand-off. The sign-off rows of both configurations in ``runs/signoff.csv`` come
from this run.

.. code-block:: text

   SIGNOFF PASS fbist: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS fbist-130: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   hold_census: PASS 144 hold cells, limit 1000
   clock_skew: PASS
   PASS spare_report: 801 spare cells, worst reach 298.3 um, spare area 10534 um2
   PASS insertion_slow     aclk - clk = 3 ps at the slow corner (limit 100)
   PASS insertion_fast     aclk - clk = 32 ps at the fast corner (limit 100)
   power_split: aim clock_power_mw 14.498 mW, at most 15.8 (aim 15.0): met
   power_split: aim power_mw 58.655 mW, at most 60.9 (aim 60.9): met
   power_split: aim clock_power_mw 16.389 mW, at most 17.9 (aim 17.9): met
   power_split: aim power_mw 66.301 mW, at most 68.8 (aim 68.8): met

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5
     - release 1.6
   * - workload, 115 MHz: slow / typical / fast (mW)
     - 53.48 / 63.90 / 77.66
     - 49.26 / 58.65 / 71.19
   * - workload, 130 MHz: slow / typical / fast (mW)
     - 60.45 / 72.23 / 87.78
     - 55.67 / 66.30 / 80.47
   * - clock network, typical, 115 / 130 MHz (mW)
     - 17.86 / 20.18
     - 14.50 / 16.39
   * - split at 115 MHz, typical: hold / clock / SRAM / spares / rest (mW)
     - 0.102 / 17.855 / 1.550 / 0.258 / 44.132
     - 0.000 / 14.498 / 1.550 / 0.277 / 42.329
   * - MBIST, 115 / 130 MHz (mW)
     - 61.16 / 69.14
     - 61.66 / 69.69, higher
   * - program, 115 / 130 MHz (mW)
     - 29.74 / 33.62
     - 28.29 / 31.98
   * - scan shift (mW)
     - 25.44
     - 24.86
   * - setup, func, slow, 115 / 130 MHz (ns)
     - +1.431 / +0.428
     - +1.717 / +0.714
   * - setup, func, fast, 115 / 130 MHz; shift slow / fast (ns)
     - +4.028 / +3.025; +27.17 / +28.74
     - +3.726 / +2.723; +26.83 / +28.75
   * - hold, func / shift, fast / slow (ns), both grades
     - +0.0103 / +0.0104, +0.026 / +0.130
     - +0.0101 / +0.0192, +0.126 / +0.159
   * - TNS, both modes, both corners, both grades
     - 0
     - 0
   * - hold cells
     - 261
     - 144
   * - cell area, of it spares (um2)
     - 729,342, 10,075
     - 736,501, 10,534
   * - clock skew: scan hop, clk to clk, flash input (slow / fast, ps)
     - +0 / +0, -0 / +5, +5 / +7
     - +0 / +0, +6 / +3, -22 / -15
   * - SRAM clock advance at fast (ns)
     - 0.316 to 0.388
     - 0.315 to 0.399
   * - aclk - clk insertion, slow / fast (ps)
     - +1 / +19
     - +3 / +32
   * - trunk nets double width, clk / aclk
     - 454 / 25
     - 548 / 22
   * - IR drop, typical, 115 / 130 MHz, and at 1.25 times 130 MHz
     - 0.41% / 0.46%, 0.58%
     - 0.38% / 0.43%, 0.53%
   * - EM at 1.25 times 130 MHz, fast: Metal1, Metal5, TopMetal1
     - 60.3%, 55.3%, 11.0%
     - 56.6%, 50.8%, 10.1%
   * - EM at 1.25 times 130 MHz, typical: Metal1, Metal5, TopMetal1
     - 55.0%, 50.2%, 9.9%
     - 53.9%, 46.1%, 9.1%
   * - utilization (ours), floorplan / final
     - 52.1% / 54.8%
     - 52.15% / 55.03%
   * - DRC, LVS, antennas
     - 0, clean, 0
     - 0, clean, 0
   * - spare clusters, cells, worst reach
     - 22, 765, 275.8 um
     - 23, 801, 298.3 um

Census after
~~~~~~~~~~~~

On the final layout with the 115 MHz sign-off's folder (``make clock_census``), against release 1.5's
(``runs/26_clock_census.rst``):

.. code-block:: text

                                          release 1.5            release 1.6
   drivers (buffers, gates)               1,551 (1,385, 166)     1,596 (1,264, 332)
   floor, surplus                         1,154, 397             1,272, 324 (139 at the leaves)
   wire, wide / default                   139 / 108 mm           112 / 126 mm
   drivers with their nets, both readings 17.855 mW              14.498 mW
   clock pins, sign-off's / router's      25.75 / 14.87 mW       23.58 / 13.78 mW
   held registers on no gate              2,265                  1,851
     of them with an enable               690                    279
     their clock pins, router's           5.43 mW                4.41 mW

The tree has more drivers than release 1.5's and still draws 3.4 mW less. Its leaves are light
(``buf_4`` for 588 of the 653 at the last level, against 204 ``buf_8`` and 88 ``buf_16`` among release
1.5's), its wide wire is 27 mm shorter, and the read-word gates stop 52 leaves' worth of clock pins in the
workload. The floor rose by the gate copies, each of which counts as a driver that a gate of more than 8
loads needs. The surplus of 324 sits in two places. The tree builder's levels 5 to 11 hold about 90
drivers with one or two loads each, which balance the planned branches, so the builder still adds delay
cells above stage 2. The leaves are cut by count and by span (groups over 400 um) and each spare cluster
has a leaf of its own, so 139 leaves hold fewer than eight registers.

Hand-off
~~~~~~~~

``make handoff`` wrote 30 files and its reading check passed 24 of 24. ``make views_compare`` against
release 1.5's hand-off: every arc of every view is kept (1,908 in each functional view, 1,878 in each
shift view, at both grades and three corners) and none is new. Values moved by up to 1.63 ns at slow
(``scan_out[13]``'s clock-to-output, 0.52 ns at fast), since the ``clk`` insertion delay is now 2.3 ns at
slow, and the minimum ``aclk`` period of the view rose from 3.55 to 5.02 ns at slow, well below the
15.38 ns of the fastest grade. The abstract's size and all 957 pins with their shapes equal release 1.5's
(``scripts/lef_compare.py``); the antenna figures of 491 pins and the obstructions (88 against 93
rectangles) come from the new routing.

What failed or is open
~~~~~~~~~~~~~~~~~~~~~~

- MBIST draws 0.5 mW more than release 1.5 at both grades, against the aim of none higher. The part of the
  tree that runs whatever the gates do is larger: 332 gate clock pins and the builder's 142 buffers over
  the stage-2 drivers (3.57 mW in MBIST), where release 1.5's 166 gates sat high with whole subtrees
  behind them (``doc/power.rst``, Release 1.6). One trial (fewer gate copies) was judged on the placement
  estimate and not taken; two more attempts remain before the aim is listed as missed.
- The builder's balance levels above stage 2 and the leaves' span cut leave 324 drivers over the floor.
- About 250 held registers with an enable (the AXI slave, the fuse port, the scheduler's port copies, the
  logger's queue counts) are still ungated, and 1,259 held registers have no enable.
- The trace's proposals not taken here: a skew check on pairs of gated branches, and a trim rule in the
  ECO round that adds a buffer only where a check needs it (``runs/25_trace_1_4.rst``).
- The stricter antenna deck of the machine notes was not run on this GDS.
