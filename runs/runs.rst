Runs
====

One row per run that reached a stage worth recording. Slack is at the slow corner for setup and the fast
corner for hold, in func mode, from the flow's own timing unless the stage says sign-off. Overflow is
the global router's count of gcell edges short of tracks at its last pass; DRC counts the router's
markers, or sign-off's deck where it ran.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - placement, wirelength-driven
     - a025356
     - placement
     - -2.122
     - -95.96
     - 
     - 
     - 
     - 634,044
     - ``01_first_placement.rst``
   * - placement, timing-driven
     - a025356
     - placement
     - +0.792
     - 0
     - 
     - 
     - 
     - 703,060
     - ``01_first_placement.rst``
   * - first route, before the ECO
     - a025356
     - detailed route
     - +0.996
     - 0
     - -0.060
     - 1,736 edges over derated capacity, none over real
     - 0
     - 
     - ``02_first_route.rst``
   * - first route, after the ECO
     - a025356
     - sign-off subset
     - +0.996
     - 0
     - +0.060
     - 
     - 0 (deck)
     - 
     - ``02_first_route.rst``
   * - readies gated by the clk register
     - 806ef2e
     - routed
     - -1.508
     - -4.489
     - +0.039
     - not kept
     - 0
     - 
     - ``03_axi_ready_path.rst``
   * - readies gated by an aclk register, whole sign-off
     - b71deb7
     - sign-off
     - +1.191
     - 0
     - +0.028
     - 286
     - 0 (deck)
     - 739,720
     - ``04_first_signoff.rst``
   * - clock gates open in reset, second sign-off
     - fa47f5c
     - sign-off, stopped
     - +0.773
     - 0
     - +0.022
     - 
     - 
     - 
     - ``05_second_signoff.rst``
   * - route and ECO repairs with a 15% margin, make signoff
     - c56c851
     - sign-off PASS, our trunk check open
     - +0.772 (sign-off)
     - 0
     - +0.006 (sign-off)
     - 54
     - 0 (deck)
     - 733,039
     - ``06_signoff_pass.rst``
   * - trunks held to Metal3 to Metal5, port buffers at the pins, make signoff
     - 8481e21
     - sign-off PASS, our trunk check open
     - +1.200 (sign-off)
     - 0
     - +0.054 (sign-off)
     - 27
     - 0 (deck)
     - 735,902
     - ``07_trunk_layers.rst``
   * - middle image gap widened to 230.72 um, trial through finish
     - b854118
     - layout groups of sign-off, our trunk check passes
     - +1.350 (sign-off)
     - 0
     - +0.054 (sign-off)
     - 0
     - 0 (router)
     - 734,175
     - ``08_image_channel.rst``
   * - whole bench with the kit's SRAM models, RTL and 8481e21 netlist
     - 2298c19, 1b30cac
     - simulation only, 33 of 33 runs pass
     - 
     - 
     - 
     - 
     - 
     - 
     - ``09_kit_models.rst``
   * - frozen outline, wider middle gap, SRAMs off in scan test, make signoff from a clean checkout
     - ceadf39
     - sign-off PASS, every own check passes
     - +1.352 (sign-off)
     - 0
     - +0.041 (sign-off)
     - 0
     - 0 (deck)
     - 739,029
     - ``10_closure_signoff.rst``
   * - release 1.0, make signoff and make handoff from a clean checkout
     - 4545674
     - sign-off PASS with the record check, every own check, hand-off 20 of 20
     - +1.352 (sign-off)
     - 0
     - +0.041 (sign-off)
     - 0
     - 0 (deck)
     - 739,029
     - ``11_release.rst``
   * - hold-cell census of release 1.0, sign-off parasitics, fast corner
     - 4545674
     - analysis
     - 
     - 
     - +0.041 (sign-off parasitics)
     - 
     - 
     - 739,029, of which hold cells 24,360
     - ``12_hold_census.rst``
   * - stop-on-fail ECO, first whole sign-off (release 1.0 bench)
     - 54ace42
     - sign-off, all but record
     - +1.353
     - 0
     - +0.042
     - 
     - 0 (deck)
     - 739,669
     - ``13_stop_on_fail_eco.rst``
   * - stop-on-fail ECO, recorded sign-off
     - 841a912
     - sign-off, SIGNOFF PASS
     - +1.353
     - 0
     - +0.042
     - 
     - 0 (deck)
     - 739,669
     - ``13_stop_on_fail_eco.rst``
   * - release 1.1, clean checkout, both layouts
     - c1ce3d9
     - sign-off, SIGNOFF PASS on both, hand-off
     - +1.353
     - 0
     - +0.042
     - 
     - 0 (deck)
     - 739,669
     - ``14_release_1_1.rst``
   * - release 1.2 rebuild 1: 50 ps tree, margin 0.03 ns, padding of ends that met
     - 19c1043 (working tree)
     - sign-off slack
     - +1.125
     - 0
     - +0.049
     - 
     - 
     - 2,486 hold cells
     - ``15_hold_recovery.rst``
   * - release 1.2 rebuild 2: ECO round on sign-off's SPEF without the plain corner
     - 19c1043 (working tree)
     - routed, sign-off slack
     - +1.103
     - 0
     - +0.019 (routed)
     - 
     - 
     - 531 hold cells
     - ``15_hold_recovery.rst``
   * - release 1.2 rebuild 3: round reads the plain corner
     - 19c1043 (working tree)
     - sign-off slack
     - +1.103
     - 0
     - +0.019
     - 
     - 
     - 128 hold cells
     - ``15_hold_recovery.rst``
   * - release 1.2 rebuild 4: flash read capture 0.09 ns early
     - 19c1043 (working tree)
     - sign-off slack
     - +1.171
     - 0
     - +0.044
     - 
     - 
     - 22 hold cells
     - ``15_hold_recovery.rst``
   * - release 1.2, recorded sign-off (capture lead 0.045 ns)
     - 19c1043
     - sign-off, SIGNOFF PASS
     - +1.181
     - 0
     - +0.015
     - 
     - 0 (deck)
     - 719,402, of which hold cells 1,100
     - ``15_hold_recovery.rst``
   * - release 1.2 layout with hold margins of -0.05 ns, to see the ECO round repair
     - 19c1043 with both margins changed (separate checkout)
     - sign-off slack
     - +1.106
     - 0
     - +0.014 (-0.044 before the round)
     - 
     - 
     - 17 hold cells
     - ``15_hold_recovery.rst``
   * - release 1.2 tree variants for clock power (skew limits, cells, slew aims)
     - 19c1043 with one tree setting changed (separate copies)
     - sign-off slack and power
     - +1.016 to +1.181
     - 0
     - +0.011 to +0.027
     - 
     - 
     - 62.62 to 66.28 mW
     - ``15_hold_recovery.rst``
   * - release 1.2, clean checkout
     - 7bc9398
     - sign-off, SIGNOFF PASS, hand-off
     - +1.181
     - 0
     - +0.015
     - 
     - 0 (deck)
     - 719,402, of which hold cells 1,100
     - ``16_release_1_2.rst``
   * - release 1.2's netlist placed at 7.692 ns
     - cbaca6d (synthesis at 8.695 ns)
     - after the tree and repair
     - +0.073
     - 0
     - 
     - 
     - 
     - 
     - ``17_release_1_3_timing.rst``
   * - release 1.2's routed layout timed at 130 MHz
     - 7bc9398's layout, cbaca6d's configuration
     - sign-off slack
     - +0.178
     - 0
     - 
     - 
     - 
     - 
     - ``17_release_1_3_timing.rst``
   * - register read as AND-OR, placed at 7.692 ns
     - 6fad6cb
     - after the tree and repair
     - +0.524
     - 0
     - 
     - 
     - 
     - 
     - ``17_release_1_3_timing.rst``
   * - first 130 MHz layout, 4 um straps with lane band straps
     - b818f3f's grid before the 8 um straps
     - routed, sign-off slack, EM
     - +0.518
     - 0
     - +0.007
     - 
     - 
     - EM 71.4% at fast (over)
     - ``17_release_1_3_timing.rst``
   * - 8 um straps, fence within spacing
     - b818f3f (before the 3 um band pairs)
     - routed, EM
     - +0.511
     - 0
     - -0.001
     - 
     - 
     - EM 192%, stacks missing
     - ``17_release_1_3_timing.rst``
   * - 8 um straps, 3 um band pairs
     - 4247987
     - routed, sign-off; electrical failed on one pin
     - +0.510
     - 0
     - +0.029
     - 
     - 0
     - EM 62.2% at fast
     - ``17_release_1_3_timing.rst``
   * - the same with the ECO's electrical repair
     - 52e97d3
     - sign-off; goals failed (cell area 738,590 um2)
     - +0.511
     - 0
     - +0.029
     - 
     - 0 (deck)
     - 738,590
     - ``17_release_1_3_timing.rst``
   * - tree at load ratio 0.8 (release layout)
     - 98ca4c4 to abb9e28
     - sign-off, SIGNOFF PASS at 115 MHz
     - +0.528
     - 0
     - +0.0106
     - 
     - 0 (deck)
     - 720,888, hold cells 1,642
     - ``17_release_1_3_timing.rst``
   * - flash capture lead 0.065, 0.058, 0.058 with SRAM lead 0.90
     - abb9e28 with flow/cts.tcl changed
     - sign-off slack, skew check
     - +0.372 to +0.463
     - 0
     - +0.013 to +0.030
     - 
     - 
     - skew check failed in each
     - ``17_release_1_3_timing.rst``
   * - release 1.3 candidate, clean checkout, both grades
     - abb9e28
     - sign-off, SIGNOFF PASS of fbist and fbist-130; our skew check failed
     - +0.528 (130 MHz), +1.531 (115 MHz)
     - 0
     - +0.0106
     - 
     - 0 (deck)
     - 720,888, of which hold cells 1,642
     - ``18_release_1_3.rst``
   * - skew check against sign-off's reference; ECO trim of the SRAM clock pins (scratch build)
     - b2310a9, 7b02eb6
     - sign-off slack at 130 MHz, skew check
     - +0.636
     - 0
     - +0.0106
     - 
     - 
     - 
     - ``19_release_1_3_skew.rst``
   * - release 1.3 candidate 2, clean checkout, both grades
     - 7b02eb6
     - sign-off, SIGNOFF PASS of fbist and fbist-130; our trunk check failed on one net
     - +0.636 (130 MHz), +1.639 (115 MHz)
     - 0
     - +0.0106
     - 
     - 0 (deck)
     - 720,772
     - ``19_release_1_3_skew.rst``
   * - release 1.3 candidate 3, clean checkout, both grades
     - bfe61b9
     - sign-off, SIGNOFF PASS of fbist and fbist-130; every check of ours passed
     - +0.636 (130 MHz), +1.639 (115 MHz)
     - 0
     - +0.0106
     - 
     - 0 (deck)
     - 720,772, of which hold cells 1,526
     - ``20_release_1_3.rst``
   * - release 1.3, clean checkout of the release commit, both grades, hand-off
     - 9c33219
     - sign-off, SIGNOFF PASS of fbist and fbist-130 with the record check; every check of ours passed
     - +0.636 (130 MHz), +1.639 (115 MHz)
     - 0
     - +0.0106
     - 
     - 0 (deck)
     - 720,772
     - ``20_release_1_3.rst``
   * - placements with and without spares, spares after the first global placement (scratch builds)
     - c4c47f1 (working tree)
     - clock tree and repair
     - +0.539 to +0.713 (estimates)
     - 0
     - 
     - 
     - 
     - 729,552 other cells (tree of 1,978 buffers)
     - ``21_spare_cells.rst``
   * - release 1.4 candidate, spares behind the tree
     - c4c47f1
     - sign-off slack and electrical at both grades, spare report
     - +0.427 (130 MHz), +1.430 (115 MHz)
     - 0
     - +0.0059
     - 0
     - 
     - 729,284, of which spares 10,075
     - ``21_spare_cells.rst``
   * - metal-only ECO trial, ELEMENTS fix in six spare gates
     - ae0590a
     - whole sign-off of ``fbist-elements``; all passed but the record check, which had no row
     - +0.432 (130 MHz), +1.435 (115 MHz)
     - 0
     - +0.0060
     - 
     - 0 (deck)
     - 729,284
     - ``22_metal_eco_trial.rst``
   * - release 1.4 first candidate, clean checkout, both grades
     - 0ba12a8
     - sign-off, SIGNOFF PASS of fbist and fbist-130; our trunk and skew checks failed
     - +0.427 (130 MHz), +1.430 (115 MHz)
     - 0
     - +0.0059
     - 
     - 0 (deck)
     - 729,284
     - ``23_release_1_4.rst``
   * - release 1.4, clean checkout, both grades, hand-off
     - 79b4d45 (release commit)
     - sign-off, SIGNOFF PASS of fbist and fbist-130 with ``--record``; every check of ours passed
     - +0.425 (130 MHz), +1.428 (115 MHz)
     - 0
     - +0.0104
     - 
     - 0 (deck)
     - 729,342, of which spares 10,075 and hold cells 2,818
     - ``23_release_1_4.rst``
   * - metal-only ECO trial on the release layout, with ``--record``
     - 79b4d45
     - whole sign-off of ``fbist-elements``, SIGNOFF PASS
     - +0.429 (130 MHz), +1.432 (115 MHz)
     - 0
     - +0.0103
     - 
     - 0 (deck)
     - 729,342
     - ``22_metal_eco_trial.rst``
   * - release 1.5's held route, first attempt (spare ties held but for the leaving pins' pieces)
     - 74bf71d (before it)
     - held route stopped: one short between a connection and a spare tie's Metal2
     - 
     - 
     - 
     - 
     - 1 on a routed net
     - 729,342
     - ``24_release_1_5.rst``
   * - release 1.5's ECO, trial of both configurations in the working build
     - 74bf71d
     - whole sign-off of ``fbist-elements`` and ``fbist-elements-130``: every check but the record passed
     - +1.431 (115 MHz), +0.428 (130 MHz)
     - 0
     - +0.0103
     - 
     - 0 (deck)
     - 729,342
     - ``24_release_1_5.rst``
   * - release 1.5, clean checkout, with ``--record``
     - 063f156
     - whole sign-off of ``fbist``, ``fbist-130``, ``fbist-elements`` and ``fbist-elements-130``, SIGNOFF PASS
     - +1.431 (115 MHz), +0.428 (130 MHz)
     - 0
     - +0.0103
     - 
     - 0 (deck)
     - 729,342, unchanged
     - ``24_release_1_5.rst``
   * - release 1.6, attempt A: every tree level our own, sized towards the mean arrival
     - working tree after a101da9
     - tree stage: register arrivals spread 0.68 to 0.86 ns at slow, not kept
     - 
     - 
     - 
     - 
     - 
     - 
     - ``27_release_1_6_tree.rst``
   * - release 1.6, attempt C: two planned levels under the tree builder, read-word gates
     - 4a12186
     - whole sign-off of ``fbist`` stopped in DRC: clock slew over 150 ps on 172 pins; 58.02 mW
     - slack passed (sign-off)
     - 0
     - 
     - 
     - 
     - 
     - ``27_release_1_6_tree.rst``
   * - release 1.6, attempt E, placement estimate (130 MHz)
     - 99f89eb
     - repair after the tree: every clk class within 5 ps, 85 hold cells
     - +0.615
     - 0
     - +0.026
     - 
     - 
     - 
     - ``27_release_1_6_tree.rst``
   * - release 1.6, clean checkout, with ``--record``
     - 99f89eb
     - whole sign-off of ``fbist`` and ``fbist-130``, SIGNOFF PASS, every own check passed
     - +1.717 (115 MHz), +0.714 (130 MHz)
     - 0
     - +0.0101
     - 
     - 0 (deck)
     - 736,501
     - ``28_release_1_6.rst``
   * - release 1.6, attempts G and F after the first candidate (working build, ``THREADS=8``)
     - 6047c20 (F)
     - final layout, power runs: G MBIST 60.47 mW but clock network 15.95 mW; F 60.93 and 13.92 mW
     - 
     - 
     - 
     - 
     - 
     - 
     - ``27_release_1_6_tree.rst``
   * - release 1.6, clean checkout, with ``--record``
     - 6047c20
     - whole sign-off of ``fbist`` and ``fbist-130``, SIGNOFF PASS, every own check passed
     - +1.618 (115 MHz), +0.615 (130 MHz)
     - 0
     - +0.0108
     - 
     - 0 (deck)
     - 735,587
     - ``28_release_1_6.rst``
   * - square, first arrangement (program stores between the columns)
     - 4dc9f3f (before)
     - global route failed: 543 nets over 219 tracks beside the stores
     - -0.581 (placement)
     - -2.57
     - 
     - 3,351 (7,453 total overflow)
     - 
     - 
     - ``29_release_1_7.rst``
   * - square, program stores under the columns, lanes held after global placement
     - 4dc9f3f
     - global route and repair on it
     - +1.115
     - 0
     - +0.023
     - 1,686 total overflow
     - 
     - 
     - ``29_release_1_7.rst``
   * - square, first whole sign-off (working build)
     - 4dc9f3f
     - ``fbist-square``: 28 passed, ``electrical`` failed (``axi_rst_n`` port buffer)
     - +1.749 (115 MHz)
     - 0
     - +0.0114
     - 
     - 0 (deck)
     - 738,770
     - ``29_release_1_7.rst``
   * - release 1.7 square, clean checkout, with ``--record``
     - 5f68946
     - whole sign-off of ``fbist-square`` and ``fbist-square-130``, SIGNOFF PASS, every own check passed
     - +1.713 (115 MHz), +0.710 (130 MHz)
     - 0
     - +0.0021
     - 
     - 0 (deck)
     - 737,496
     - ``29_release_1_7.rst``
   * - release 1.7 main layout, the same clean checkout, with ``--record``
     - 5f68946
     - whole sign-off of ``fbist`` and ``fbist-130``, SIGNOFF PASS, every own check passed, final DEF
       release 1.6's
     - +1.618 (115 MHz), +0.615 (130 MHz)
     - 0
     - +0.0108
     - 
     - 0 (deck)
     - 735,587
     - ``29_release_1_7.rst``
   * - release 1.8 main layout, first whole run (notice from the synchronizer's first stage)
     - 3b44265
     - whole sign-off of ``fbist``, stopped after ``crossings`` failed (stage 1 feeds two flops)
     - +0.520 (130 MHz, sign-off's slack check beforehand)
     - 0
     - +0.0044
     - 
     - 
     - 
     - ``30_release_1_8.rst``
   * - release 1.8 main layout, notice on a flop of its own
     - 1f44535
     - whole sign-off of ``fbist``, stopped after ``clocks`` failed (206 ps of slew at a lane flop)
     - 
     - 0
     - 
     - 
     - 
     - 
     - ``30_release_1_8.rst``
   * - release 1.8 main layout, clean checkout, with ``--record``
     - bf4b530
     - whole sign-off of ``fbist`` and ``fbist-130``, SIGNOFF PASS; own checks all passed but the spare
       report (346.5 um reach)
     - +1.672 (115 MHz), +0.669 (130 MHz)
     - 0
     - +0.0102
     - 0
     - 0 (deck)
     - 739,508
     - ``30_release_1_8.rst``
   * - release 1.8 square, the same clean checkout, with ``--record``
     - bf4b530
     - whole sign-off of ``fbist-square`` and ``fbist-square-130``, SIGNOFF PASS; own checks all passed but
       the skew check (flash input -33 ps) and the spare report (394.8 um reach)
     - +1.802 (115 MHz), +0.799 (130 MHz)
     - 0
     - +0.0077
     - 
     - 0 (deck)
     - 735,463
     - ``30_release_1_8.rst``
   * - release 1.9 main trials A to C: new spare places, capture lead 45, 22 and 29 ps (working build)
     - before 48c870b
     - sign-off's slack check and ``make check_skew``: flash input class -2 / -44, +31 / -9, +62 / +3 ps
     - +1.853, +1.333, +1.734 (115 MHz)
     - 0
     - +0.0110, +0.0141, +0.0090
     - 
     - 
     - 
     - ``31_release_1_9.rst``
   * - release 1.9 square trials A to E (working build)
     - before 48c870b
     - sign-off's slack check and ``make check_skew``; A failed the SRAM window (0.412 ns), D the flash
       input class (+31 ps)
     - +1.559 (C), +1.810 (D), +1.784 (E)
     - 0
     - +0.0023 (C), +0.0137 (D), +0.0116 (E)
     - 
     - 
     - 
     - ``31_release_1_9.rst``
   * - release 1.9 main layout, clean checkout, with ``--record``
     - 48c870b
     - whole sign-off of ``fbist`` and ``fbist-130``, SIGNOFF PASS; every own check passed
     - +1.504 (115 MHz), +0.501 (130 MHz)
     - 0
     - +0.0045
     - 0
     - 0 (deck)
     - 737,116
     - ``31_release_1_9.rst``
   * - release 1.10 main layout, clean checkout, with ``--record``
     - cebf42e
     - whole sign-off of ``fbist`` and ``fbist-130``, SIGNOFF PASS; every own check passed
     - +1.760 (115 MHz), +0.757 (130 MHz)
     - 0
     - +0.0114
     - 0
     - 0 (deck)
     - 734,765
     - ``32_release_1_10.rst``
   * - release 1.10 square trials: capture trim, leaf cut, setup repair only where an end fails (working build)
     - 81053b4 to 9c18bbb
     - sign-off's slack check, ``make check_skew``, ``make check_clock`` and ``make spare_report``; the
       trim on the tree stage's estimate failed the trunk check, then the spare report's area
     - +1.786 (9a0a52d), +1.705 (9c18bbb)
     - 0
     - +0.0113, +0.0133
     - 
     - 
     - 741,890, 738,651
     - ``32_release_1_10.rst``
   * - release 1.10 square, clean checkout, with ``--record``
     - dc52ddc
     - whole sign-off of ``fbist-square`` and ``fbist-square-130``, SIGNOFF PASS; every own check passed
     - +1.705 (115 MHz), +0.702 (130 MHz)
     - 0
     - +0.0133
     - 0
     - 0 (deck)
     - 738,651
     - ``32_release_1_10.rst``
