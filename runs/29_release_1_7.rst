Release 1.7: the square derivative
==================================

Release 1.7 lays the block out again in a square outline of 1908.00 x 1908.90 um from the main layout's
netlist (``make OUTLINE=square``), with the main layout left as release 1.6 built it. The runs below were
judged at the first placement and global route, as the plan asks, and each change was made for a cause
that the paths, the congestion report or a check showed. All layout runs are at ``THREADS=8`` unless
named, in the working build; figures of a route are after the repair on global routes at 130 MHz slow
(the flow's own estimate), and overflow is the total of the global router's final congestion report,
its overflow summed over the gcell edges.

The main layout
---------------

The outline files took the main layout's numbers and code unchanged. Built from each commit of the
release, the main layout's floorplan and power grid DEFs were byte-equal to release 1.6's and its final
DEF kept MD5 ``26704b9eb1901978630fdac76616c6c4`` (4dc9f3f, 5add10a, 5f68946). The shared scripts' new
steps (port buffers kept after the repairs, the ECO round's gate copy and SRAM trim chains) find nothing
to do in it.

Arrangement
-----------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - placement setup (ns)
     - global route
   * - first arrangement
     - program stores and code table stacked between the columns, as the plan drew them
     - -0.581 (TNS -2.57)
     - failed: 543 nets across y = 1368 um over 219 tracks in the two 32.5 um gaps beside the stores,
       overflow 7,453 (3,351 edges short of tracks), up to 202% near (677, 1454) um
   * - stores moved
     - program stores under the columns' inner corners, code table at the corridor's head
     - -0.456 (TNS -5.70)
     - no overflow left, tightest 98% at (965, 619) um in the image row's middle gap; +0.835 ns, hold
       +0.023 ns

The main layout's placement reads -1.348 ns at the same stage.

Lanes behind their banks
------------------------

With the stores moved, lane 0's 137 read capture registers sat at a median x of 398 um, 89 um east of
bank 0's pins (25 to 309 um). Each try is from the same floorplan:

.. list-table::
   :header-rows: 1

   * - try
     - wire (um)
     - overflow
     - setup / hold (ns)
     - lane medians (um)
   * - placer alone
     - 4,306,620
     - 1,895
     - +0.513 / +0.022
     - 398, 437, 1093, 1230 (lane 0 outside)
   * - regions for each lane's compare cone (411 cells)
     - 5,031,614
     - 7,636
     - +0.102 / -0.840
     - inside
   * - regions for the 137 capture registers
     - 5,144,368
     - 11,748
     - -0.135 / +0.021
     - inside
   * - cones moved behind their banks after the global placement, held while the placer goes on (kept)
     - 4,379,685
     - 1,686
     - +1.115 / +0.023
     - 285, 443, 1084, 1221

The placer places each region as a problem of its own, which costs more wire than the lanes' own
position does. A trial of the capture registers alone also put four cells on the row above the
keep-out, which has no VDD east of the keep-out's edge; that row is cut since.

Clock trunk end
---------------

The tree stage's estimate of ``clk`` insertion at slow (``5_cts_insertion.txt``, before any balancing
buffer), with the trunk ending at:

.. list-table::
   :header-rows: 1

   * - trunk end (um)
     - trunk
     - ``clk`` insertion, slow (ns)
   * - die centre (954, 954), kept
     - 3 ``buf_16`` over 954 um
     - 2.673
   * - (954, 860)
     - 3 over 1,049 um
     - 2.676
   * - (954, 780)
     - 3 over 1,129 um
     - 2.582
   * - (954, 660)
     - 4 over 1,249 um
     - 2.797
   * - registers' centroid (857, 783)
     - 4 over 1,222 um
     - 2.858

The main layout reads 2.325 ns at the same stage. Built through routing, the trunk end at 780 um left the
flash capture class -36 ps (slow) and -42 ps (fast) from the ``clk`` mean, over the 30 ps limit, and the
cell area at 741,080 um2 against the 742,000 um2 goal (738,330 with the centre), so the centre stays.

Faults found on the way
-----------------------

- The grid generator dropped TopMetal1 straps that came within about 3.5 um of one drawn before (kept at
  3.6 um); the pattern keeps 3.6 um, and all 126 straps are in the DEF (review row 104).
- A setup repair moved ``u_axi_reset``'s first stage onto the ``axi_rst_n`` port net, and sign-off failed
  ``port_buffers`` (review row 106).
- One trim buffer could not bring the column stores' clock pins into the 0.30 to 0.40 ns window (up to
  0.50 ns ahead); the ECO round puts chains in front of them now (row 107).
- The ``aclk`` port buffer, pushed 1 um by the west column's halo, left 5.4 um of narrow port net (row
  108).
- In one trial a read-word gate copy drove 303 fF against 300 fF and the ECO round stopped (row 105).
- The spare mapping found release 1.1's change only 40 cells deep within 300 um of the register file; its
  clusters now stand at its centroid (5f68946).
- Our EM check stopped on a cell supply pin under the top logger banks, where no row lies above the row's
  top edge; both edges of every row are rail lines now (5f68946).
- The first whole sign-off of the square (on 4dc9f3f's layout) passed 28 checks and failed only
  ``electrical`` (the port buffer) and ``record``; its drop at the 115 MHz workload was 0.32% at
  58.59 mW, DRC and LVS clean.

Release run, 5f68946
--------------------

``make signoff OUTLINE=square SIGNOFF_FLAGS=--record THREADS=8`` ran from a clean clone of 5f68946 with
an empty ``build/`` (5,265 s) and ended with ``signoff signoff/fbist_square.toml
signoff/fbist_square_130.toml: every check passed``. Its final DEF has MD5
``4f302dea73920c1c8cd3e47cc6bea7d0``, equal to the working build's at the same commit and thread count,
where the power runs of every activity at both grades ran meanwhile; copies of their folders served
``make power_split`` at both grades and ``make handoff OUTLINE=square`` in the clean clone. The hand-off's
reading check first failed ``abstract_keepout``, because it took the keep-out as a fifth of the width by
a quarter of the height, the main outline's fractions; it now reads the keep-out from the final DEF's
placement blockage at the south-east corner, and read the same folder 24 of 24. ``make views_compare
OUTLINE=square`` compared the views with the main layout's hand-off, built again from release 1.6's final
layout and sign-off folders with release 1.7's scripts (which add ``insertion.txt``).

.. code-block:: text

   SIGNOFF PASS fbist-square: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS fbist-square-130: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   hold_census: PASS 319 hold cells, limit 1000
   clock_skew: PASS
   PASS spare_report: 801 spare cells, worst reach 267.5 um, spare area 10536 um2
   PASS insertion_slow     aclk - clk = -19 ps at the slow corner (limit 100)
   PASS insertion_fast     aclk - clk = 25 ps at the fast corner (limit 100)
   check_ir_share: PASS: 0.360% at own power within 0.48% (0.450% at x1.25 within 0.60%)
   power_split: aim clock_power_mw 14.586 mW, at most 15.8 (aim 15.0): met
   power_split: aim power_mw 58.045 mW, at most 60.9 (aim 60.9): met

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.6, main layout
     - release 1.7, square
   * - workload, 115 MHz: slow / typical / fast (mW)
     - 48.80 / 58.07 / 70.51
     - 48.70 / 58.05 / 70.60
   * - workload, 130 MHz: slow / typical / fast (mW)
     - 55.16 / 65.64 / 79.70
     - 55.04 / 65.61 / 79.80
   * - clock network, typical, 115 / 130 MHz (mW)
     - 13.92 / 15.73
     - 14.59 / 16.49
   * - MBIST, program (115 / 130 MHz), scan shift (mW)
     - 60.93 / 68.87, 27.59 / 31.18, 24.70
     - 61.51 / 69.53, 28.07 / 31.73, 24.89
   * - setup, func, slow, 115 / 130 MHz (ns)
     - +1.618 / +0.615
     - +1.713 / +0.710
   * - setup, func, fast, 115 / 130 MHz; shift slow / fast (ns)
     - +3.776 / +2.773; +27.12 / +28.79
     - +3.981 / +2.978; +26.48 / +28.60
   * - hold, func fast / slow; shift fast / slow (ns)
     - +0.0108 / +0.069; +0.0120 / +0.150
     - +0.0021 / +0.035; +0.0116 / +0.169
   * - hold cells
     - 173
     - 319
   * - cell area, spares (um2)
     - 735,587, 10,536
     - 737,496, 10,536
   * - spare reach, worst (um)
     - 298.3
     - 267.5
   * - ``clk`` to ``clk``, scan hop, flash input skew, slow / fast (ps)
     - +13 / +10, 0 / 0, -10 / -29
     - -1 / +1, 0 / 0, -19 / -7
   * - SRAM clock pins ahead at fast (ns)
     - 0.302 to 0.383
     - 0.318 to 0.398
   * - ``clk`` insertion, slow / typical / fast (ns)
     - 2.425 / 1.529 / 1.030
     - 2.805 / 1.789 / 1.221
   * - ``aclk`` insertion, slow / typical / fast (ns)
     - 2.424 / 1.555 / 1.091
     - 2.748 / 1.755 / 1.226
   * - trunk nets, ``clk`` / ``aclk``, all wide
     - 464 / 23
     - 532 / 29
   * - static drop, 115 MHz; 130 MHz; 1.25 times 130 MHz (typical)
     - 0.37%; 0.42%; 0.53%
     - 0.32%; 0.36%; 0.45%
   * - EM at 1.25 times 130 MHz, Metal1, typical / fast
     - 54.2% / 56.8%
     - 60.7% / 66.4%
   * - utilization, floorplan / final
     - 52.15% / 55.01%
     - 52.05% / 54.96%
   * - views against the main layout's
     - 
     - every arc of all nine views kept, none gained, up to 1.45 ns at slow (``fuse_data[4]``
       clock-to-output); 957 pins equal in name, direction, use and layers

The hand-off of the square was then built again from the clean clone's folders with 0ee3ef6's scripts
(``make handoff OUTLINE=square``): 31 files, 24 of 24 reading checks. The same check, given the main
layout's hand-off and the square's DEF, fails ``abstract_keepout`` (the main abstract's south pins lie in
the square's keep-out), and reads the main hand-off with its own DEF 24 of 24.

Main layout, 5f68946
--------------------

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran next in the same clean clone (5,074 s) and ended
with ``signoff signoff/fbist.toml signoff/fbist_130.toml: every check passed``. Its final DEF has release
1.6's MD5, ``26704b9eb1901978630fdac76616c6c4``, so its figures are release 1.6's
(``runs/28_release_1_6.rst``); the sign-off rows of all four configurations in ``runs/signoff.csv`` come
from these two runs.

.. code-block:: text

   SIGNOFF PASS fbist: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS fbist-130: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   check_ir_share: PASS: 0.423% at own power within 0.48% (0.529% at x1.25 within 0.60%)
