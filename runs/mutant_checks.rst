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

Survivors of the clean run
==========================

The clean sign-off run at 7bd481a met the mutant bars at every level but left survivors in
each draw. The bank and the hub are signed off with the top's bench, which tests them where
they stand (``dut.u_bank0``, ``dut.u_hub``), so a test at a partition's own ports belongs in
its unit bench (``tests/bank``, ``tests/hub``), which each partition's sign-off configuration
now names as an extra bench. Every new test was confirmed twice before that: by building the
unit bench on the mutant check's own mutated netlist of the clean run and selecting the mutant
with its plusarg, and by a sign-off run on a copy of the partition's configuration that added
the unit bench as an extra bench. The RTL, the top's bench and the draw are those of the clean
run.

Four survivors are killed by new tests, and four change nothing at any port under the inputs
that the specification allows. The top's survivor is one of the latter, so ``tb/`` was left
as it is.

New tests
---------

Both partitions' benches now hold their stall events to the definitions of the counters
(Naartjie-TL1 interface, Registers). A stall event must stand for something that waits.

.. list-table::
   :header-rows: 1

   * - Bench
     - Test
     - Property
   * - ``tests/bank``
     - every run
     - An ``ev_stall_lock`` or ``ev_stall_queue`` pulse while every lookup sent has been
       decided (counted by ``ev_hit``, ``ev_miss`` and ``ev_sector_miss``) fails, because a
       stall counts a cycle in which a lookup waits.
   * - ``tests/bank``
     - ``full``
     - 38 hits fill the return credits (6) and the retire queue (32) exactly while the hub
       model takes no return. Every lookup must be decided, and no stall may follow.
   * - ``tests/bank``
     - ``isolation``
     - For each of the 80 pairs of sets that differ in one bit, each set takes a miss in the
       same way, and the L2 model holds back the second set's beat for the looked-up sector.
       The second lookup must not return before that beat, and must return its own data.
       Sixteen rounds a pair give every way with every sector.
   * - ``tests/hub``
     - every run
     - An ``ev_stall_credit`` pulse while every request taken from the banks has reached
       ``l2_req_valid`` fails.
   * - ``tests/hub``
     - credits used up
     - 16 misses with the L2 credits held back send exactly 16 requests and count no credit
       stall.
   * - ``tests/hub``
     - window filled
     - 64 quads with the banks' reads held fill the window and count no window stall. A 65th
       quad then counts more than 90 in 100 cycles.

The bank's isolation test follows the specification, The replacement loop and line locks (a
lookup holds the line's lock until the data it asked for has arrived). The bank's run grew
from 22,776 to 83,835 cycles in the base revision and from 21,174 to 77,550 in the final
revision, under a second of simulation. The hub's run stays under a tenth of a second.

Arguments
---------

Bank mutant 3 holds bit 3 of the lock distance of set 15, way 3 at 1 in the compare against
64. It changes the outcome only at a distance of exactly 64, where the lock is then kept. The
specification (The replacement loop and line locks) states that a locked line's number is
never more than 63 ahead of the bank's head copy, and that the head advances one number at a
time. A locked line's
distance therefore starts at 0 or from 65 to 127 and reaches 1, where the lock clears, before
it could reach 64. A B2 write in that cycle starts again from the new number.

Bank mutant 12 inverts the last ``locked_above`` term of the victim search, so the most
recently used position is picked (or picked as well) when it is unlocked and the position
after it is locked. That order of locks never arises. Lookups reach a bank in the order of
their numbers (Partition interfaces, and The replacement loop and line locks), a hit or an
allocation locks its way and makes it the most recently used, and the head passes the
numbers in order. The locked ways are thus always the most recently used ones, and an
unlocked way is never more recent than a locked one. Reset and invalidation unlock every way.

Hub mutant 12 holds the read enable of the window's low register file at 1, so it reads in
every cycle. The window takes the register file's output only in the cycle after a read that
the design issued (``pending_q``). In other cycles the output reaches the head and next-entry
registers only while their valid bits are low, and the data stage and output register load
nothing from an invalid head. A read of the row being written returns unknown data in the
model, in such a cycle only. Held at 1, ``scan_en`` opens every clock gate in the RTL and lets
the output register show the invalid head, but in shift mode (Scan and clock gating) the
netlist's flip-flops take their chains' bits, and the register files hold no chain.

Top mutant 13 inverts the write clock of the window's low register file. Every write pin
comes from a register on the rising edge, so the same writes happen half a cycle early, and
an entry is read no sooner than two cycles after its write (Memories). The record Top-level
closure of the base revision, section Mutants, gives the same reasoning, with a partial proof.
In shift mode the writes follow the chains' bits in both, and no chain reads the register file.

The sign-off command's proof gives every port any value. It cannot use these input rules, so
it leaves the four mutants as survivors.

Outcome
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Revision
     - Survivor
     - Test or argument
     - Run
   * - ``tl1_bank``
     - base, final
     - 3, ``tl1_bank_lock_clear.sv:27``, ``distance`` bit 3 of set 15, way 3 stuck at 1 in
       the compare with 64
     - Argument (the head advances one number at a time)
     - −
   * - ``tl1_bank``
     - base, final
     - 12, ``tl1_bank_set_state.sv:158``, ``locked_above && position_lock[i]`` inverted
     - Argument (the locked ways are the most recently used)
     - −
   * - ``tl1_bank``
     - base
     - 26, ``tl1_bank_set_state.sv:198``, ``fill_set`` bit 0 stuck at 1 in the compare with
       set 27
     - ``isolation``, in which set 27's lookup returned before its sector 2 beat, with wrong data
     - ``h2/tl1_bank-base``
   * - ``tl1_bank``
     - base, final
     - 97, ``tl1_bank_set_state.sv:286``, ``b2_valid`` stuck at 1 in ``ev_stall_queue``
     - Stall check of every run, and ``full``
     - ``h2/tl1_bank-base``, ``h2/tl1_bank-final``
   * - ``tl1_hub``
     - base, final
     - 12, ``tl1_window_ram.sv:11``, ``read_enable`` stuck at 1 at ``u_low``
     - Argument (the window takes the register file's output only after its own reads)
     - −
   * - ``tl1_hub``
     - base, final
     - 90, ``tl1_hub_link.sv:107``, ``|buffered`` stuck at 1 in ``ev_stall_credit``
     - Credit stall check, and credits used up
     - ``h2/tl1_hub-base``, ``h2/tl1_hub-final``
   * - ``tl1_hub``
     - base, final
     - 108, ``tl1_hub_split.sv:139``, ``quad_valid & ~entered_q`` stuck at 1 in
       ``ev_stall_window``
     - Window filled
     - ``h2/tl1_hub-base``, ``h2/tl1_hub-final``
   * - ``naartjie_tl1``
     - base, final
     - 13, ``tl1_window_ram.sv:11``, write clock of ``u_hub.u_window.u_ram.u_low`` inverted
     - Argument (every write comes half a cycle early, and is read two cycles later at the
       soonest)
     - −

Results
-------

Each partition and revision was run with ``--only lock,design,bench,coverage,mutants`` on a
copy of its configuration with one extra bench, the unit bench with all its tests. Every check
passed, with 100% of lines and branches. The draws are those of the clean run. The sign-off
command counts an extra bench in the mutant check but not at a release, where the figures of
the top's bench alone (the clean run's) still bind.

.. list-table:: Mutants caught (full draw of 30, control draw of 20)
   :header-rows: 1

   * - Level
     - Clean run
     - With the unit bench
     - Survivors left
     - Run (s)
   * - ``tl1_bank`` base
     - 27 (90.0%) and 19 (95%)
     - 28 (93.3%) and 20 (100%)
     - 3, 12
     - 276
   * - ``tl1_bank`` final
     - 28 (93.3%) and 19 (95%)
     - 28 (93.3%) and 20 (100%)
     - 3, 12
     - 218
   * - ``tl1_hub`` base
     - 29 (96.7%) and 18 (90%)
     - 29 (96.7%) and 20 (100%)
     - 12
     - 229
   * - ``tl1_hub`` final
     - 29 (96.7%) and 18 (90%)
     - 29 (96.7%) and 20 (100%)
     - 12
     - 167
   * - ``naartjie_tl1`` base, final
     - 29 (96.7%) and 20 (100%)
     - not run, as neither the top's bench nor the RTL changed
     - 13
     - −

Every killed mutant was also rebuilt by hand. The unit bench was built on the mutated netlist
of the clean run's mutant check, with the kit's and the register file's models, and run with
``+signoff_mutant=N``. Without a mutant every build passed. With each of the killed mutants
the first failure was:

.. code-block:: text

   bank base 26:   cycle 13875: set 27 tag 000070693 chunk 4 seq 19 returned wrong data
   bank base 97:   cycle 2844: a stall counted with no lookup waiting
   bank final 97:  cycle 1032: a stall counted with no lookup waiting
   hub base 90:    cycle 7460: a credit stall counted with no request waiting
   hub final 90:   cycle 7460: a credit stall counted with no request waiting
   hub base 108:   cycle 3080: window filled: 233 window stalls with no quad waiting
   hub final 108:  cycle 3080: window filled: 233 window stalls with no quad waiting

Mutants 3 and 12 of the bank and 12 of the hub pass the new benches, as the arguments above
expect. The bank's mutant 97 is first caught by the stall check in an earlier test. Run alone,
``full`` catches it at cycle 84.

Not checked
-----------

The partitions' sign-off configurations name the unit benches as extra benches since release
1.2. In its clean run at 4ba898e the mutant check read 28 of 30 of the full draw and 20 of 20
of the control draw in the bank (both revisions) and 29 of 30 and 20 of 20 in the hub, with
survivors bank 3 and 12 and hub 12, as the arguments above expect. An extra bench's kills
never count at a release, so the release bars read the top's bench alone (bank base 90.0%).
The top's bench was not changed. The gate-level runs were not repeated for the unit benches.
The four arguments rest on the specification's input rules, and no proof was run under them.

The configurations add these entries to ``signoff/tl1_bank.toml`` and ``signoff/tl1_hub.toml``:

.. code-block:: toml

   [[extra_bench]]
   top = "tl1_bank_tb"
   files = ["tests/bank/tl1_bank_tb.sv"]
   timescale = "1ns/1ps"
   plusargs = ["+test=all +seed=1"]

   [[extra_bench]]
   top = "tl1_hub_tb"
   files = ["tests/hub/tl1_hub_tb_pkg.sv", "tests/hub/tl1_hub_tb_bank.sv", "tests/hub/tl1_hub_tb_l2.sv", "tests/hub/tl1_hub_tb.sv"]
   timescale = "1ns/1ps"
   plusargs = ["+test=all"]
