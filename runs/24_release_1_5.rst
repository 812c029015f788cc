Release 1.5: the ELEMENTS fix as a metal-only ECO on five masks
================================================================

Release 1.5 is release 1.4's layout (final DEF MD5 ``bc69d597bfcf155b476f33d7d0c4a3d7``) with
``ELEMENTS`` counted only for elements whose first command reached the flash ports, made in six spare
gates in the metal and via layers alone. Its code is commit 063f156. ``make signoff
SIGNOFF_FLAGS=--record THREADS=8`` ran from a clean clone with an empty ``build/``, started on ef2006a
after ``make gds eco_gds`` there. The first ``make eco_power`` beside it stopped at once on the patched
copy's missing design file; 063f156 adds ``eco_sources`` as a prerequisite of ``eco_power``,
``eco_checks`` and ``eco_handoff`` and nothing else, and was pulled into the clone 12 minutes in. The
ECO layout and its merge had been built by then from ef2006a's scripts, which 063f156 leaves as they were
(the stages' input hashes held, and ``make signoff`` found them up to date); every other target ran on
063f156, so every figure below is 063f156's. Then ``make
eco_power``, ``make power_read`` at the slow and fast corners of both grades, ``make eco_power_split``,
``make handoff`` and ``make eco_handoff`` ran in the same clone. The release run took 2 h 58 min to the end of
``make signoff``, with ``make eco_power`` (63 min on four threads) and the base's power runs beside it;
it ended with ``signoff signoff/fbist.toml signoff/fbist_130.toml signoff/fbist_elements.toml
signoff/fbist_elements_130.toml: every check passed``.

The change and its masks
------------------------

``eco/elements.patch`` holds the RTL, model, bench and design file of the fix, and the main line's
interface and specification describe both counts (review row 76). ``eco/elements.tcl`` writes the RTL
change in spare types against release 1.4's netlist: the increment enable's inverted net ``_11800_``
leaves its driver ``_30316_``, and six spares of ``sched0`` drive it from eight register outputs.

The first trial (``runs/22_metal_eco_trial.rst``) routed the 18 changed nets whole and changed nine masks,
Metal1 to Metal5 and Via1 to Via4. Release 1.5 holds every wire of release 1.4 but the pieces that land
on a pin that leaves its net (review rows 74 and 75, ``doc/flow.rst``, Metal-only ECO):

.. list-table::
   :header-rows: 1

   * - attempt
     - what was held and routed
     - result
   * - 1
     - every wire held as special wires, the pieces on the 14 leaving pins removed out to where the other
       pins still need them; 9 connections from a spare pin to a target box on its net's nearest Metal2 or
       Metal3 wire and 5 new nets routed on Metal1 to Metal3
     - blocked: one short, ``eco_join_4`` (``spare_sched0_nor2_1_6/B`` to ``stage_banks[11]``) against
       ``spare_sched0_tielo_2_net`` on Metal2 at (1124.06, 557.24) to (1124.26, 557.44) um, left after 28
       rounds (55 s). The tie's Metal2 from ``nor2_1_6`` to ``nor2_1_7`` runs straight over pin ``B``,
       which left the tie; the tie's other loads still needed that wire, so it stayed and covered the
       pin's only access (review row 78). The other 53,224 findings of the session lay between held
       special wires alone (off-grid centre lines, patches taken alone) and none on a routed net.
   * - 2
     - as 1, but the three spare tie nets that lie wholly on Metal1 to Metal3 lose their wires and are
       routed again whole; ``spare_sched0_tielo_1_net``, which has a Via3 and Metal4 trunk, keeps all
       but its leaving pins' pieces
     - routed: no finding on a routed net, 4 rounds, 7 s of detailed route; the join's checks passed
       (no cell changed, the changed nets' 12 shapes on held layers as before, no antenna violation)

The shrink of the held set by a layer pair was not needed. What the edit and the join did
(``build/fbist_elements/reports/7_final_changes.txt``):

.. list-table::
   :header-rows: 1

   * - spare
     - inputs
     - drives
   * - ``spare_sched0_nor2_1_5``
     - ``stage_banks[8]``, ``stage_banks[9]``
     - ``spare_sched0_and2_1_9/A``
   * - ``spare_sched0_nor2_1_6``
     - ``stage_banks[10]``, ``stage_banks[11]``
     - ``spare_sched0_and2_1_9/B``
   * - ``spare_sched0_and2_1_9``
     - the two above
     - ``spare_sched0_nor3_1_15/A``
   * - ``spare_sched0_xor2_1_20``
     - ``stage_element[14]``, ``u_decoder.element_count[0]``
     - ``spare_sched0_nor3_1_15/B``
   * - ``spare_sched0_nor3_1_15``
     - the two above, ``u_regs.test_abort_q``
     - ``spare_sched0_nand2_1_4/A``
   * - ``spare_sched0_nand2_1_4``
     - the one above, ``stage_valid[2]``
     - ``_11800_``: ``_30330_/C``, ``_30322_/B``, ``_30317_/A`` (``_30316_/Y`` cut off)

- Nets changed: 18. Connections routed to a net's existing wire: 9, with new wire of 65.3 to 344.0 um
  (``_11800_``, from ``nand2_1_4/Y`` to the wire that reached its three loads, 340 um away); nets routed
  whole: the 5 new nets (9.4 to 31.1 um) and 3 spare ties (24.8 to 49.7 um). Longest new wire: 344.0 um.
- Wire removed: ``_11800_`` 4 pieces, 108.7 um (``_30316_/Y``'s Via1, Metal2, Via2 and the Metal3 run to
  the loads' junction); ``spare_sched0_tielo_1_net`` 10 pieces, 15.8 um; the three ties routed whole
  their old wires (47.8, 38.1 and 40.1 um).
- Cells added, removed, resized, moved: 0, 0, 0, 0. The fill stays.
- Free spares left: 50 flops, 50 ``mux2``, 65 ``nand2``, 64 ``nor2``, 49 ``and2``, 44 ``or2``, 44 ``inv``,
  25 ``and3``, 21 ``nor3``, 22 ``nor4``, 22 ``nor2b``, 22 ``a21oi``, 22 ``o21ai``, 21 ``xor2``, 44
  ``buf_4``, 22 delay cells, 3 ``and4``.

``make eco_masks``, the merged GDS against the rebuilt release 1.4's:

.. code-block:: text

   ======  ===================  =============  ============  ==============  =======
   layer   name                 shapes before  shapes after  XOR area (um2)  result
   ======  ===================  =============  ============  ==============  =======
   1/0     Activ.drawing              9896794       9896794           0.000  same
   5/0     GatPoly.drawing            6819725       6819725           0.000  same
   6/0     Cont.drawing              16552297      16552297           0.000  same
   8/0     Metal1.drawing            14524767      14524773           0.404  differs
   8/2     Metal1.pin                 1609142       1609142           0.000  same
   8/25    Metal1.label                436161        436161           0.000  same
   8/29    Metal1.res                    1835          1835           0.000  same
   10/0    Metal2.drawing             7581152       7581254         182.413  differs
   10/2    Metal2.pin                 7606447       7606447           0.000  same
   10/25   Metal2.label               3515359       3515359           0.000  same
   10/29   Metal2.res                 2049000       2049000           0.000  same
   14/0    pSD.drawing                1640843       1640843           0.000  same
   16/0    DigiBnd.drawing             660154        660154           0.000  same
   19/0    Via1.drawing               5296320       5296324           0.553  differs
   25/0    SRAM.drawing                482400        482400           0.000  same
   29/0    Via2.drawing               2606521       2606562           2.708  differs
   30/0    Metal3.drawing             3050482       3050581         173.292  differs
   30/2    Metal3.pin                 3870582       3870582           0.000  same
   30/25   Metal3.label               1738390       1738390           0.000  same
   30/29   Metal3.res                 1032640       1032640           0.000  same
   31/0    NWell.drawing              1240219       1240219           0.000  same
   49/0    Via3.drawing               1390118       1390118           0.000  same
   50/0    Metal4.drawing              272429        272429           0.000  same
   50/2    Metal4.pin                    1416          1416           0.000  same
   50/25   Metal4.label                  1416          1416           0.000  same
   63/0    TEXT.drawing               8719984       8719984           0.000  same
   66/0    Via4.drawing                410852        410852           0.000  same
   67/0    Metal5.drawing               62691         62691           0.000  same
   99/31   Recog.diode                     10            10           0.000  same
   125/0   TopVia1.drawing             176670        176670           0.000  same
   126/0   TopMetal1.drawing            20846         20846           0.000  same
   126/2   TopMetal1.pin                   10            10           0.000  same
   126/25  TopMetal1.label                 10            10           0.000  same
   189/4   prBoundary.boundary         145747        145747           0.000  same
   235/4   -                              320           320           0.000  same
   ======  ===================  =============  ============  ==============  =======
   Layers that differ (5 of 35): 8/0 Metal1.drawing, 10/0 Metal2.drawing, 19/0 Via1.drawing, 29/0 Via2.drawing, 30/0 Metal3.drawing.

Metal1 gains 6 shapes (0.40 um2 of XOR area), Metal2 102 (182.4 um2), Via1 4 (0.55 um2), Via2 41 (2.71
um2) and Metal3 99 (173.3 um2); the counts are of shapes after the merge, so removed and added pieces
partly cancel. Every base layer, Via3, Metal4, Via4, Metal5, TopVia1 and TopMetal1 with their pin and
label layers are the same, and ``--may-differ`` passed. With ``ECO_MASKS="Metal1.drawing Via1.drawing"``
the same target fails and names Metal2, Via2 and Metal3 (run in the working build, on its GDS of the same layout).

The base check
--------------

``make base_check`` in the release run, on the rebuilt release 1.4 (``scripts/base_check.py`` against
``eco/base_1_4_layers.txt``, which ``scripts/gds_layer_digest.py`` wrote from the GDS of release 1.4's own
clean-checkout run)::

   PASS base_check: DEF MD5 and 35 layers of build/fbist/layout/7_final.gds equal release 1.4's

The rebuilt final DEF's MD5 is ``bc69d597bfcf155b476f33d7d0c4a3d7``; all 35 layers, from Activ to
TopMetal1 with their pin, label and text layers, have the digest's shape, polygon and text counts and
hash, although the GDS file's own MD5 differs from release 1.4's (its header dates). ``make
base_check_bad`` (``tests/cases/base_bad.py``) adds a 0.2 um Metal3 square to a copy of the GDS and changes
one digit of a copy of the DEF, and the check fails on exactly those two (``30/0 Metal3.drawing: differs in
shapes, polygons, hash`` and the DEF MD5); the other 34 layers of the rewritten file read "same".

Bench
-----

``make eco_bench_compare`` (in CI) runs every run of the design file at four and two lanes with the
patched bench on three sources. On the patched RTL all 24 pass. On release 1.4's RTL the 22 other runs
pass and ``test=stop_on_fail`` fails at both lane counts, with the mismatches the fix changes (four lanes;
two lanes the same but for the abort cycles and the last line)::

   MISMATCH 55378.5 ns: ELEMENTS after the test at 0020 reads 00000002, expected 00000001
   MISMATCH 205993.2 ns: ELEMENTS after an abort aimed at cycle 62 at 0020 reads 00000002, expected 00000001
   (and at cycles 63, 64 and 65)
   MISMATCH 227904.6 ns: ELEMENTS with no bank enabled at 0020 reads 00000002, expected 00000000
   MISMATCH 317515.3 ns: stop_on_fail: STATUS.stopped rises 11 cycles after the failing read's command,
   counted from the cycle in which ELEMENTS counts an element's first command, expected 7

The last line is ``ELEMENTS``'s doing, not ``STATUS.stopped``'s: the bench times the stop from the cycle
in which ``ELEMENTS`` counts, which release 1.4 does four cycles earlier. With
``tests/cases/late_stop.patch`` (``STATUS.stopped`` set a cycle late on the patched RTL) the run fails with
"rises 8 cycles ..., expected 7" at both lane counts. The patched RTL sets ``stopped_q`` and
``test_abort_q`` at the end of cycle 6, as the interface says; the bench's timing rests on every register
read being sampled the same number of cycles after its address handshake (review row 79). Sign-off's
bench, coverage, mutants, equiv and rtl checks ran on the patched copy in both ECO configurations.

Sign-off
--------

All four configurations passed in the release run, each with the record check writing its rows to
``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS fbist: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS fbist-130: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  frozen       10 of 10 items passed, 206 s
   PASS  lvs          14 of 14 items passed, 1056 s
   PASS  drc          3 of 3 items passed, 2348 s
   SIGNOFF PASS fbist-elements: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS fbist-elements-130: 30 passed; not applicable: rebuilt, levels, faults, record

The ECO's final DEF (MD5 ``2a2b639a6fd12d39d871a3a62a12559f``) and netlist equal those of the working
build, where both ECO configurations had run once before (``make eco_signoff`` on 74bf71d's flow): every
check passed there but the record check, since ``runs/signoff.csv`` had no row for
``fbist-elements-130`` and held the first trial's 130 MHz row under ``fbist-elements``.

The frozen check of both ECO configurations passed all ten items: ``base_layers``, ``pins``,
``pin_order``, ``outline`` and the layers Via3, Metal4, Via4, Metal5, TopVia1 and TopMetal1, each with 0
changes; cells added, removed, resized and moved 0, nets rerouted 18 (sign-off's count; the trial's, which
routed the changed nets whole, was 22). Equivalence of the ECO netlist with the patched RTL synthesized,
and the rtl check against the patched RTL, passed; coverage of the patched RTL 98.7% of lines and 98.3% of
branches; mutants 29 of 30 and 19 of 20 (survivors 22 and 92, as before).

.. list-table::
   :header-rows: 1

   * - figure (ns)
     - ``fbist`` (base, 115 MHz)
     - ``fbist-elements`` (115 MHz)
     - ``fbist-130`` (base)
     - ``fbist-elements-130``
   * - setup, func, slow / typical / fast
     - +1.428 / +3.669 / +4.028
     - +1.431 / +3.669 / +4.028
     - +0.425 / +2.666 / +3.025
     - +0.428 / +2.666 / +3.025
   * - setup, shift, slow / typical / fast
     - +27.169 / +28.180 / +28.740
     - +27.169 / +28.180 / +28.740
     - same
     - same
   * - hold, func, slow / typical / fast
     - +0.0258 / +0.0395 / +0.0104
     - +0.0258 / +0.0394 / +0.0103
     - same as 115 MHz
     - same as 115 MHz
   * - hold, shift, slow / typical / fast
     - +0.1300 / +0.0394 / +0.0104
     - +0.1300 / +0.0394 / +0.0104
     - same
     - same
   * - TNS
     - 0
     - 0
     - 0
     - 0

The old enable came from the template queue's head; the new one is three spare gates from registers, so
setup at the slow corner rose by 3 ps at both grades. Hold moved by 0.1 ps, and no cell was added for
it.

Our checks on the ECO layout
----------------------------

``make eco_checks`` in the release run, every check passing on the ECO layout:

- utilization 52.13% at the floorplan (release 1.4's), 54.82% final;
- trunks: all 454 ``clk`` and 25 ``aclk`` trunk nets double width on Metal3 to Metal5, slow and fast;
  insertion ``aclk`` - ``clk`` +1 ps slow, +19 ps fast;
- scan flush through all 16 chains, commands idle; four-state reset on the patched RTL and on the ECO
  netlist; the kit-model bench on the patched RTL (both simulators) and on the ECO netlist;
- hold cells 261, no class changed;
- skew: ``clk`` to ``clk`` -0 / +5 ps, scan hops +0 / +0, flash input to ``clk`` +5 / +7 ps, SRAM clock
  pins 0.316 to 0.388 ns ahead at fast, as release 1.4;
- spare report, ECO mode: ``PASS spare_report (ECO): 765 spare cells, 6 used, none on a tie net``; free
  spares by type and cluster and the reach per type as listed above (``and4`` only in ``regs0`` to
  ``regs2``); ``make spare_eco_bad`` puts ``spare_sched0_xor2_1_20/A`` back on a tie of ``sched0`` and the
  report fails on exactly that;
- EM at 115 MHz (typical) and at 130 MHz (typical and fast), below.

Release 1.4's own checks ran on the base in the same ``make signoff`` and all passed.

Power, drop and electromigration
--------------------------------

Power by part (``make eco_power_split``, equal to sign-off's totals to the last digit), mW, on the ECO
layout, with the workload's activity; typical from the sign-off folders, slow and fast from ``make
eco_power``:

.. list-table::
   :header-rows: 1

   * - grade, corner
     - total
     - hold cells
     - clock
     - SRAMs
     - spares
     - rest
   * - 115 MHz slow / typical / fast
     - 53.484 / 63.897 / 77.660
     - 0.082 / 0.102 / 0.127
     - 14.416 / 17.855 / 21.949
     - 1.503 / 1.550 / 2.104
     - 0.208 / 0.258 / 0.314
     - 37.275 / 44.132 / 53.167
   * - 130 MHz slow / typical / fast
     - 60.451 / 72.228 / 87.783
     - 0.093 / 0.116 / 0.143
     - 16.295 / 20.183 / 24.811
     - 1.697 / 1.752 / 2.377
     - 0.235 / 0.292 / 0.355
     - 42.131 / 49.886 / 60.097

Release 1.4's totals were 53.483 / 63.896 / 77.659 and 60.450 / 72.226 / 87.782 mW: the used spares add
about a microwatt. Other activities at typical (``make eco_power``), 115 / 130 MHz: MBIST 61.16 / 69.14 mW
(drop 0.29% / 0.32%), program 29.74 / 33.62 mW (0.22% / 0.25%), scan shift 25.44 mW at both (0.13%),
against release 1.3's 60.82 / 68.75, 29.41 / 33.24 and 25.32 mW, the last measured before release 1.4.

IR drop (sign-off): 0.41% at 115 MHz, 0.46% at 130 MHz at typical, 0.58% at 1.25 times; 0.49% at the
slow corner at 130 MHz. EM at 1.25 times the 130 MHz workload (``make check_em_130`` from
``fbist-elements-130``'s folder, ``check_em_130_fast`` from a power run at the fast corner), worst share
of the derated limit, VDD / VSS:

.. list-table::
   :header-rows: 1

   * - layer
     - typical
     - fast
   * - Metal1
     - 55.0 / 48.1%
     - 60.3 / 52.7%
   * - Via1 to Via4 rail stacks
     - 18.2 / 17.9%
     - 19.5 / 19.7%
   * - Metal5
     - 49.4 / 50.2%
     - 54.4 / 55.3%
   * - TopVia1
     - 18.0 / 12.6%
     - 19.9 / 13.9%
   * - TopMetal1
     - 9.6 / 9.9%
     - 10.7 / 11.0%

All within 70%, and equal to release 1.4's: the change moves no supply shape and draws no measurable
current.

Hand-off
--------

``make handoff`` (release 1.4's base) and ``make eco_handoff`` (release 1.5) in the release clone: each
``check_handoff: 24 passed, 0 failed`` and 30 files, the ECO's in ``build/fbist_elements/handoff`` with
its README quoting commit 063f156 and the ECO stage's and merge's input hashes. ``make views_compare``
of release 1.5's views against release 1.4's hand-off (its clean-checkout run): every one of the 1,908
functional and 1,878 shift arcs kept at each corner, none new, values moved by at most 0.0027 ns (the
``clk`` minimum period at the slow corner); the 130 MHz views were not compared, since the target reads the
115 MHz and shift views only. The abstract (LEF) equals release 1.4's byte for byte. The hand-off README
still names the finish stage and ``make gds`` as the makers of the netlist and GDS, where for the ECO they
are the join and ``make eco_gds``.

Open
----

- Setup at the slow corner stays 0.21 ns below release 1.3's, as in release 1.4, not traced.
- The held route's findings between held wires are not judged (README); sign-off's DRC judges the joined
  layout.
- The bench's exact-cycle check of ``STATUS.stopped`` rests on a fixed AXI read latency that the interface
  does not state (review row 79); ``test_mode``'s independence of the count is not tested.
- The main line's RTL keeps release 1.4's count until the next full-layer revision.
- After release 1.5, ``and4`` is free only in the register file's three clusters, so a later change that
  needs one elsewhere reaches 307 to 1,826 um.
