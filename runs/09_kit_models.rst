The kit's SRAM models in the bench
==================================

The bench and the gate-level runs simulate the 13 macros with our own models (``tb/models``). To make
sure that the design does not lean on something only our models do, we ran all 11 runs of the bench with
the kit's Verilog models in their place: the kit's one- and two-port behavioural cores and the wrappers
of the five macro types, in their timing-free form (``FUNCTIONAL``). ``make bench_kit`` runs them on the
RTL in the simulator, on the routed netlist in the simulator, and on the RTL in Verilator, and prints one
line per run.

The sources were those of 2298c19 with the new files in ``tb/kit``, ``scripts/bench_kit.py`` and the
Makefile target. The netlist was ``build/fbist/layout/7_final.v`` of the 8481e21 layout, the one that
``make signoff`` passed on (SHA-256 beginning 5279d582b7c28992). The simulator ran with 4 threads, and
Verilator built with 4 jobs and ran on one thread. The whole target took 77 s of wall time.
The same target on the sources of 1b30cac, with the same netlist, passed all 33 runs as well.

Stuck bit
---------

The kit's models have no way to fail a bit. The two-port core declares ``P_FORCE_ERROR``,
``P_ERROR_ADDR`` and ``P_ERROR_PATTERN`` but never uses them. ``tb/kit/fbist_kit_stuck.sv`` therefore binds
a small module into every kit core. Where ``+sram_stuck`` names the macro, it clears bit 0 of the last
word 1 ps after every clock edge, so that word reads as it does in our model. We first forced the array
bit instead, which gave the same results, but Verilator then took 27.5 s for ``march_faults`` instead of
4.2 s without any binding. The script checks that every named macro got exactly one stuck bit and that no other run got any.

Both checks were seen to fail. Without the binding the MBIST run fails with
``mbist: STATUS.mbist_fail 0 with MBIST_FAIL expected 0080``, and with ``+sram_stuck=g_bank[9].u_log`` the
bench reports ``+sram_stuck names no macro: g_bank[9].u_log`` and the script finds no stuck bit.

Results
-------

Every run passed. Cycle counts differ between the simulators because their random draws do. The last
column counts same-edge reads of a word that the other port writes, in the simulator.

.. list-table::
   :header-rows: 1

   * - run
     - RTL, simulator
     - final netlist, simulator
     - RTL, Verilator
     - cycles (simulator / Verilator)
     - read collisions
   * - test=workload
     - pass
     - pass
     - pass
     - 9,162 / 9,162
     - 0
   * - test=march_faults
     - pass
     - pass
     - pass
     - 138,618 / 152,548
     - 385
   * - test=program_erase
     - pass
     - pass
     - pass
     - 6,118 / 7,790
     - 0
   * - test=backpressure
     - pass
     - pass
     - pass
     - 34,930 / 41,418
     - 5
   * - test=long_program
     - pass
     - pass
     - pass
     - 7,906 / 10,148
     - 159
   * - test=windows
     - pass
     - pass
     - pass
     - 16,952 / 17,318
     - 0
   * - test=mbist +sram_stuck=g_bank[2].u_log
     - pass
     - pass
     - pass
     - 28,202 / 32,050
     - 0
   * - test=reset_core
     - pass
     - pass
     - pass
     - 30,714 / 37,714
     - 1
   * - test=reset_axi
     - pass
     - pass
     - pass
     - 27,102 / 32,058
     - 0
   * - test=reset_min +seed=1
     - pass
     - pass
     - pass
     - 121,750 / 229,984
     - 5
   * - test=reset_min +seed=2
     - pass
     - pass
     - pass
     - 125,592 / 200,290
     - 17

The same script with our own models (``--own-models``) passed all 33 runs as well. In each simulator every
run gave the same cycles, AXI transfers, repair records and core resets with either set of models, so we
found no difference in behaviour and there is no miss to list. A typical line::

    bench_kit final test=march_faults: PASS in 7.2 s, 138618 cycles, 6228 AXI transfers, 572 repair
    records, 1 core resets, same-word collisions in 8 two-port macros: 385 reads, 0 writes

Differences between the models
------------------------------

Reading the two models against the kit's datasheet of the two-port macros (sections Introduction and
Operation Tables) shows that ours checks three rules that the kit's model leaves out.

.. list-table::
   :header-rows: 1

   * - case
     - datasheet
     - our model
     - kit's model
   * - access with DLY not at 1
     - DLY must be tied to 1
     - ``$error``
     - ignored
   * - access in the cycle before or after BIST_EN changes
     - not allowed
     - ``$error``
     - carried out
   * - one port reads a word that the other writes at the same edge
     - no conflict handling
     - read data unknown
     - old word
   * - both ports write one word at the same edge
     - no conflict handling
     - word unknown
     - the write that the simulator runs last
   * - stuck bit
     - 
     - ``+sram_stuck``
     - none, bound in from ``tb/kit``

The collisions are not only on paper. The counter in ``tb/kit/fbist_kit_collisions.sv`` found 385 of them
in ``march_faults``, all in the column counters, where a fail reads its column's count at the edge that
writes the count of the fail before it on the same column. Our model returns unknown data there and every run still passes, so the
design takes those counts from its bypass and not from the macro. The kit's model would return the old
count instead, so it could not show that. The design never raises WEN and REN together, so the models'
different handling of a stuck bit in a write-through read is not reached.

Netlist in Verilator
--------------------

The routed netlist does not run in Verilator with the kit's standard-cell models, whichever SRAM models
are used, so ``make bench_kit`` runs the netlist in the simulator alone. We built it with::

    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
      --x-initial unique --x-assign unique --top-module fbist_tb -o bench -j 4 \
      --output-groups 4 --output-split-cfuncs 1000 sg13g2_udp.v sg13g2_stdcell.v \
      SRAM_MODELS rtl/fbist_pkg.sv build/fbist/layout/7_final.v BENCH_FILES

The build took 2 min 16 s with 74 ``SPECIFYIGN`` warnings and no error. Every run then failed at the first
AXI write after reset and ran into the watchdog after about 9 minutes::

    MISMATCH 69733.9 ns: axi: write 0008 gets no response
    MISMATCH 69742.6 ns: write 0008 cut off
    watchdog: 400000 cycles in test workload
    BENCH FAIL

The workload and MBIST runs failed this way with the kit's SRAM models, and the workload run failed in
the same way with ours. The same netlist passes in the simulator, and sign-off's gate-level runs on the same
layout, which take their cell models from Liberty, passed. The fault therefore lies in how Verilator runs the
kit's cell models, not in the SRAM models or the design. We did not look for the cell at fault.

Using the kit's models in sign-off
----------------------------------

The kit's models could take the place of ours in the ``[[macro]]`` model entries. They run in Verilator,
which sign-off uses, the bench passes with them, and the eleven Verilator runs took 15.5 s against 16.9 s
with ours, on a shared machine. Each entry would list the kit's core (one- or two-port), the macro's
wrapper and ``tb/kit/fbist_kit_stuck.sv``, since the MBIST run needs its stuck bit. Sign-off already
defines ``FUNCTIONAL`` in its builds.

We would lose the three rule checks in the table above, which the design meets today. Before such a change
they should be added as bound checkers in ``tb/kit``, including unknown read data on a collision. We did
not run sign-off's gate-level, coverage or mutant checks with the kit's models, because the sign-off
configuration was not changed.

On the closure layout
---------------------

``make bench_kit`` is now one of our checks in ``make signoff``. In that run from a clean checkout of
ceadf39, with the twelfth run ``scan_shift`` in the bench and the SRAM enables held low in scan test, all
12 runs passed in each part: on the RTL in the simulator, on the final routed netlist in the simulator,
and on the RTL in Verilator.

Not run
-------

- The kit's wrappers in their timed form (without ``FUNCTIONAL``).
- The synthesized netlist. Only the final routed netlist was run.
- Gate-level runs from a random or all-ones start state. The simulator starts the netlist from unknown
  values, and Verilator only with ``+verilator+seed+1``.
