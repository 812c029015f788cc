Release 1.4: a trial of the metal-only ECO stage
================================================

Before release 1.4's base layers were released, the metal-only ECO stage (``flow/eco_metal.tcl``,
``doc/flow.rst``) was tried with a real change, first on the first candidate layout (commit c4c47f1, final
DEF MD5 ``4c36e4d43c305fed0cd47a88f513b49a``) and then, with the same script, on the release layout
(617a953, final DEF MD5 ``bc69d597bfcf155b476f33d7d0c4a3d7``): ``ELEMENTS`` counted only for elements whose first
command reached the flash ports. The trial is not released, and its change is not in ``rtl/``, ``tb/`` or
``doc/``.

The change
----------

``eco/elements.patch`` changes the RTL, the interface and the specification, the model and the bench. The
count moves from the template queue's pop to the last pipeline stage before the ports: an element counts
when that stage holds a valid command to at least one bank, not cut by an abort, of an element whose index
parity differs from the count's. It needs no new flop. The bench now counts, on its own, the elements of
which a command was seen on the ports, and compares that with ``ELEMENTS`` after every test and after
each abort. A new sweep of the stop-on-fail run steps an abort across the end of an element until the
scheduler has taken the next element and none of its commands has left. On release 1.4's RTL the
changed bench fails in exactly those cases, five mismatches such as::

   MISMATCH 45970.5 ns: ELEMENTS after the test at 0020 reads 00000002, expected 00000001

and passes the other eleven runs, at four lanes and at two. On the patched RTL all twelve pass (``make
eco_bench``, which CI runs), and at two lanes the stop-on-fail and windows runs pass as well (run by
hand).

``eco/elements.tcl`` writes the change in spare types against the candidate netlist: the increment
enable's inverted net ``_11800_`` leaves its driver ``_30316_`` (a ``nand2`` of the pop and the
template's op), and six spare gates drive it from eight register outputs.

.. list-table::
   :header-rows: 1

   * - spare
     - function
   * - ``spare_sched0_nor2_1_5``, ``spare_sched0_nor2_1_6``, ``spare_sched0_and2_1_9``
     - the command goes to no bank (``stage_banks[11:8]`` all low)
   * - ``spare_sched0_xor2_1_20``
     - the element is already counted (``stage_element[14]`` against ``element_count[0]``)
   * - ``spare_sched0_nor3_1_15``
     - first command of an element, not aborted (``test_abort_q``)
   * - ``spare_sched0_nand2_1_4``
     - with ``stage_valid[2]``, the inverted enable ``_11800_``

The stage took every spare from ``sched0``, the cluster nearest the drivers; the paper mapping, which
counts from the register file's centre, had put them in ``regs0``. ``sched0`` is no longer complete (its
``xor2`` and ``nor3`` are used); the other 21 clusters are.

Layout
------

``make eco_layout`` (12 s): no cell added, removed, resized or moved, and the fill as it was. 18 nets were
routed again: the five new nets (8.5 to 30.3 um), the eight register outputs and the enable net, which
gained from 53 um (``stage_banks[11]``) to 337 um (``element_count[0]``, the longest new wire), and four
tie nets that lost loads. The router's check of antennas found nothing, so no layer change was needed. Sign-off's
frozen check counts 24 nets routed again, since the router also moved some neighbours' wires. ``make
eco_masks`` finds 9 of 35 GDS layers changed, Metal1 to Metal5 and Via1 to Via4; every base layer
(NWell, Activ, GatPoly, the implants, Cont) and TopVia1 and TopMetal1 are unchanged.

Sign-off
--------

``make eco_signoff`` ran the whole sign-off of ``signoff/fbist_elements.toml`` at 130 MHz in its own
folder (``build/signoff/fbist-elements``, 2,120 s). Every check that judges the design passed: lock,
design, size, structure, antenna, placement, bench, grid, crossings, equiv (against the patched RTL
synthesized, and our own equivalence run agreed), parasitics, electrical, corners, slack, frozen
(``base_layers``, ``pins``, ``pin_order``, ``outline``; cells added, removed, resized and moved 0),
coverage, exceptions, clocks, constrained, sdc, power, macros, gatesim, ir, routing, mutants, rtl (the same
56 syndrome registers rest on random runs as in release 1.3), lvs, drc and goals. The record check failed,
because ``runs/signoff.csv`` had no row for the new configuration; the run was repeated with ``--record``
(below).

.. list-table::
   :header-rows: 1

   * - figure
     - candidate, release 1.4
     - trial
   * - setup, func, slow, 130 MHz
     - +0.427 ns
     - +0.432 ns
   * - setup, func, slow, 115 MHz (``make eco_slack_115``)
     - +1.430 ns
     - +1.435 ns (goal +1.0)
   * - hold, fast, func and shift
     - +0.0059 ns
     - +0.0060 ns
   * - power at 130 MHz, typical
     -
     - 72.22 mW
   * - IR drop, 130 MHz
     -
     - 0.46%

The old enable, a path from the template queue's head, leaves the count, and the new path is three gates
from registers, so setup rose by 5 ps. No hold repair was needed. The trial shows no missing spare type and
no reach problem, so the spare plan stands as it is.

What the trial does not show: a change that needs a flop, where the spare flop's clock leaf and chain
place are fixed; a change far from a cluster; an antenna violation and its layer change.

On the release layout
---------------------

The release layout differs from the first candidate only in the ECO round's SRAM clock trims
(``runs/23_release_1_4.rst``). The same change script took the same six spares of ``sched0`` and routed
the same 18 nets again, with the same lengths (longest new wire +336.8 um), and no cell changed. ``make
eco_signoff SIGNOFF_FLAGS=--record THREADS=8`` (1,956 s with the 115 MHz timing) gave SIGNOFF PASS for
``fbist-elements`` with 30 checks, the record check included, and its rows are in ``runs/signoff.csv``:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 119 s
   PASS  frozen       4 of 4 items passed, 200 s
   PASS  rtl          7 of 7 items passed, 726 s
   PASS  lvs          14 of 14 items passed, 944 s
   PASS  drc          3 of 3 items passed, 1871 s
   SIGNOFF PASS fbist-elements: 30 passed; not applicable: rebuilt, levels, faults, record
   eco_slack_115: setup +1.432 ns at 115 MHz, slow

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - trial
   * - setup, func, slow, 130 MHz / 115 MHz
     - +0.425 / +1.428 ns
     - +0.429 / +1.432 ns
   * - hold, fast, func and shift
     - +0.0104 ns
     - +0.0103 ns
   * - cells added, removed, resized, moved
     -
     - 0, 0, 0, 0 (frozen: ``base_layers``, ``pins``, ``pin_order``, ``outline``)
   * - nets routed again (sign-off's count)
     -
     - 22
   * - power at 130 MHz, typical; IR drop
     - 72.23 mW; 0.46%
     - 72.23 mW; 0.46%
   * - DRC, LVS, antennas
     - 0, clean, 0
     - 0, clean, 0

Equiv's unproved points are none and rtl's are the 56 syndrome registers of release 1.3, as for the
release.
