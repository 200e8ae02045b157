Bench checks for the surviving mutants
======================================

Two mutants of the top level had survived the mutant check. The first inverts the write clock
of the window's low register file (``u_hub.u_window.u_ram.u_low``, pin ``wclk``), number 13
of the full draw in both revisions at commit 1f0253c. The second holds the clock-gate enable
of counter 9 (``STALL_QUEUE``) at 1, number 96 of the control draw in an earlier run of the
final revision. The record Top-level closure of the base revision, section Mutants, shows
why no check at the ports sees either. Since the counters register their events beside the
counter, the enable's expression reads differently, and the current draw no longer holds
the second mutant.

Both faults break behaviour that the specification states, so the bench now checks that
behaviour inside the design. The checks are modules that the bench binds to the kit's
clock-gate cell and to the memory models. The mutant check flattens the design but keeps
these cells and macros with their instance names, so the checks act in its builds too.

.. list-table::
   :header-rows: 1

   * - Check
     - Property
     - Stated in
   * - Memory clocking
     - Every access of a memory port (the register files' write and read enables, the
       SRAMs' chip enable) takes effect at the time of a rising ``clk`` edge. The bench
       records that time just before it raises ``clk``.
     - Naartjie-TL1 specification, Memories (both window ports are clocked by ``clk``) and
       Pipeline (the window write and the bank memories' accesses at numbered edges).
       Naartjie-TL1 interface, opening section (edges are rising ``clk`` edges)
   * - Counter clock gating
     - In a cycle in which no counter event, write, clear or reset is due, the clock gate of
       every counter is closed.
     - Naartjie-TL1 specification, Scan and clock gating (wide register groups that load
       under an enable are gated) and AXI4-Lite front end and registers (event delay).
       Naartjie-TL1 interface, Registers (events reach the counters within eight cycles)

The bench takes a cycle as having nothing due after 16 cycles, twice the event delay, in
which ``rst_n`` was high, no quad was waiting, offered, in flight or returned, no L2 request
or fill was active and no AXI4-Lite write channel or write response was active. Reads are
allowed, because a read changes no counter. The counters' gates are found by the name of
their generate block, and the bench prints how many it found and how many cycles it checked.

Results
-------

Every level and revision was run with ``--only bench,coverage`` and passed, at 100% of lines
and branches. The simulation time of all eleven runs together rose from about 8 s to
between 15 and 21 s, within the 40 s that the bench is allowed.

.. list-table::
   :header-rows: 1

   * - Level
     - Bench
     - Runs together, before (s)
     - Runs together, after (s)
   * - ``naartjie_tl1`` base
     - PASS
     - 8.0
     - 16.7
   * - ``naartjie_tl1`` final
     - PASS
     - −
     - 18.5
   * - ``tl1_hub`` base
     - PASS
     - 7.7
     - 14.7
   * - ``tl1_hub`` final
     - PASS
     - 7.2
     - 18.8
   * - ``tl1_bank`` base
     - PASS
     - 8.4
     - 17.4
   * - ``tl1_bank`` final
     - PASS
     - 8.5
     - 20.3

The workload run checked 34,872 memory accesses and 3,780 gate-cycles of the 12 counters,
and the directed run 183,861 accesses and 137,712 gate-cycles. The earlier times of the
partitions come from their sign-off runs at the same RTL and bench; the top's earlier time
comes from an older bench.

The mutant check drew the same mutants before and after, since the draw follows the RTL.

.. list-table:: Mutants caught (full draw of 30, control draw of 20)
   :header-rows: 1

   * - Level
     - Before
     - After
   * - ``naartjie_tl1`` base
     - 29 and 20, survivor 13
     - 30 and 20
   * - ``naartjie_tl1`` final
     - 29 and 20, survivor 13
     - 30 and 20
   * - ``tl1_hub`` base
     - 29 and 18
     - 29 and 18
   * - ``tl1_hub`` final
     - 29 and 18
     - 29 and 18
   * - ``tl1_bank`` base
     - 27 and 19
     - 27 and 19
   * - ``tl1_bank`` final
     - 28 and 19
     - 28 and 19

The partitions' draws hold neither fault, and their verdicts did not change. Their
survivors (hub 12, 90 and 108, bank 3, 12, 26 and 97 in the base revision) are other faults
and stay open. The partitions' figures before come from their sign-off runs at the same RTL
and bench. Mutant 13 of the top now fails the workload run at the window's writes:

.. code-block:: text

   BENCH FAIL: memory access at 50.568 ns, not at a rising clk edge, which rose at 49.980 ns (tb.dut.u_hub.u_window.u_ram.u_low.u_write_clock_check)

The counter mutant was rebuilt by hand. In a copy of the mutant check's emitted netlist of the
base revision, the enable pin of the gate cell
``u_register_file.g_counter[9].u_counter.u_clock_gate.u_icg`` was given an OR with a plusarg,
and the bench was built from it with the mutant check's own command. With the plusarg every
one of the eleven runs failed, at the first quiet cycle after the reset, and without it every
run passed:

.. code-block:: text

   BENCH FAIL: clock gate of counter 9 open in a cycle with no event, write or reset due (tb.dut.u_register_file.g_counter[9].u_counter.u_clock_gate.u_icg.u_counter_gate_check)

Not checked
-----------

The gate-level runs of the sign-off command were not repeated. In them the memory check acts
on the macro models as in RTL. Where synthesis turns the counters' gates into other cells or
names, the counter check finds fewer gates and prints the number. The counter check sees a
gate that opens in a quiet cycle only. A gate that opens without cause during traffic, while
other events are due, is not caught by it.

Commands
--------

.. code-block:: text

   signoff run signoff/naartjie_tl1.toml -D variant=base --only mutants --out /tmp/naartjie/mut/base_before
   signoff run signoff/naartjie_tl1.toml -D variant=final --only mutants --out /tmp/naartjie/mut/final_before
   signoff run signoff/naartjie_tl1.toml -D variant=base --only bench,coverage --out /tmp/naartjie/mut/top_base_bench
   signoff run signoff/naartjie_tl1.toml -D variant=base --only mutants --out /tmp/naartjie/mut/top_base_mutants
   signoff run signoff/naartjie_tl1.toml -D variant=final --only mutants --out /tmp/naartjie/mut/top_final_mutants
   signoff run signoff/naartjie_tl1.toml -D variant=final --only bench,coverage --out /tmp/naartjie/mut/top_final_bench
   signoff run signoff/tl1_hub.toml -D variant=base --only bench,coverage --out /tmp/naartjie/mut/hub_base_bench
   signoff run signoff/tl1_hub.toml -D variant=final --only bench,coverage --out /tmp/naartjie/mut/hub_final_bench
   signoff run signoff/tl1_bank.toml -D variant=base --only bench,coverage --out /tmp/naartjie/mut/bank_base_bench
   signoff run signoff/tl1_bank.toml -D variant=final --only bench,coverage --out /tmp/naartjie/mut/bank_final_bench
   signoff run signoff/tl1_hub.toml -D variant=base --only mutants --out /tmp/naartjie/mut/hub_base_mutants
   signoff run signoff/tl1_hub.toml -D variant=final --only mutants --out /tmp/naartjie/mut/hub_final_mutants
   signoff run signoff/tl1_bank.toml -D variant=base --only mutants --out /tmp/naartjie/mut/bank_base_mutants
   signoff run signoff/tl1_bank.toml -D variant=final --only mutants --out /tmp/naartjie/mut/bank_final_mutants

Checks taken out
----------------

The sign-off command's design check fails a bench that reaches inside the design, and it
failed these checks (``bench/inside``: the five ``bind`` statements of ``tb/tb.sv`` on the
clock-gate cells and the memory models). The runs above read the bench, coverage and mutant
checks alone and so did not see it. The two checks and their binds were taken out again, and
the bench is again the one of commit 449033a. The two mutants survive as before: no check
at the ports can tell them from the design, and a check inside the design is not allowed in
the bench. The mutant bars are met without them (29 of 30 and 20 of 20 at the top).
