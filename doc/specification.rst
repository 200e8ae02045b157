Naartjie-TL1 specification
==========================

Naartjie-TL1 is the texture L1 cache of one texture processor. It takes one quad per cycle
from the address unit, looks up as many as four 128-byte lines for each quad in four
set-interleaved banks, fetches what is missing from the L2 over a credit link, and returns
512 bits per quad to the filter in the order in which the quads arrived. Configuration,
status and event counters are reached over AXI4-Lite at half the core clock. The block is
built in ASAP7 at 850 MHz as a top level that holds one hub partition and four copies of one
bank partition, and its final revision also as a speed grade at 950 MHz (Speed grade 950 MHz).

What is seen at the ports and in the registers is given in the Naartjie-TL1 interface, and
is not repeated here. This document gives the design behind it, its floorplan and clocking,
and its budgets. The findings of the design review and the changes that followed are in the
Naartjie-TL1 design review.

Levels and revisions
--------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Planned cells, synthesized, base / final
     - First estimate, placed, final drop
     - Macros per copy
   * - ``naartjie_tl1``
     - the top
     - 4,229 / 4,226 of its own
     - 10,000 of its own
     - none
   * - ``tl1_hub``
     - ``u_hub``
     - 15,191 / 15,191
     - 20,000
     - 2 ``fakeregfile_64x64`` (window)
   * - ``tl1_bank``
     - ``u_bank0`` to ``u_bank3``
     - 15,076 / 16,710 each
     - 21,000 each
     - 4 ``fakeram_32x46`` (tags), 4 ``fakeram_256x128`` (data)

The planned cell counts are the standard cells of each level's synthesized netlist, macros
excluded, as ``make check-cells`` counted them at commit c9af327, whose RTL is the frozen RTL,
except the final bank's and the hub's, which synthesis built again when the partitions' inputs
moved to 0.6 period (section Budgets) and which are counted at commit 603b9bb. The check holds each level and revision within 0.5% of its count either way (75 cells in a
bank, 21 in the top), so a netlist that loses logic fails. The whole design synthesizes to
79,724 cells in the base revision and 86,257 in the final, of which 34,496 and 36,127 are
unique, with 34 SRAMs.

The first estimate, about 114,000 placed cells in the final drop with 51,000 of them unique,
is kept beside the plan. It counts placed cells, which the synthesized netlist does not yet
hold. Synthesis leaves the clock trees, the port buffers and the buffering of high-fanout nets
to the layout, and the layout's repair of slew, capacitance and hold adds more. The scan swap
replaces each flip-flop by one scan flip-flop, so it adds no cells. The sign-off runs of the
routed base revision (Runs, Routing to GDS and the first sign-off runs) count 20,750 placed
cells in the bank, 24,852 in the hub and 11,996 of the top's own, fill and tap cells aside,
or 119,848 in all, 5% above the estimate. Of the 5,674 cells that the layout adds to the
bank, 4,243 are buffers and 1,366 inverters, and the hub and the top gain 8,187 and 7,751
buffers. The flip-flops agree with the flip-flop estimate under Scan and clock gating in the
hub (6,728) and the top (1,167), and the bank has more than estimated (5,051 base, 5,147
final), so no register group is missing from the counts.

Each level has the same name as its module and signs off under that name. Bank b holds the
lines whose address bits 1 to 0 equal b. It has 32 sets of four ways of 128 bytes, which is
16 KB, so the cache holds 64 KB.

There are two revisions, ``base`` and ``final``, which ship in the same outlines with
identical ports and pin positions. A project script compares the pin positions of every level
across the two. The revision is selected by the package ``tl1_rev_pkg``, of which
``rtl/rev_base`` and ``rtl/rev_final`` hold one each, through its constant ``SECTORED``. No
RTL uses a conditional compile.

.. list-table::
   :header-rows: 1

   * - Revision
     - ``SECTORED``
     - A lookup is a hit when
     - A miss request asks for
   * - ``base``
     - 0
     - its line is present or allocated
     - the whole line (mask ``1111``)
   * - ``final``
     - 1
     - its line holds the lookup's sector, or a request for that sector waits
     - the lookup's sector alone (one-hot mask)

Both revisions keep four sector bits per line. The base revision uses them to know which
beats of a line have arrived, and the final revision to know which sectors are present. The
final revision adds the sector checks on the hit path, the sector miss and the search for a
waiting request, which is about 8% more logic, mostly in the banks.

Sizes are set in the package ``tl1_pkg``. The one meant to move is ``MISS_QUEUE_DEPTH``, the
miss-queue depth of each bank. It was planned at 16, with any value from 8 to 32 accepted,
and is set to 32, the value that brings the final revision's bank nearest 21,000 cells. At the
first synthesis of the final bank a depth of 8 gave 15,172 cells, 16 gave 15,318 and 32 gave
16,243, so even the deepest queue leaves the synthesized bank about 23% under an estimate
that counts placed cells (see Levels and revisions). The peak rate
does not depend on the depth, because it bounds only the misses that a bank holds at once. It
is readable in ``CONFIG``.

.. list-table::
   :header-rows: 1

   * - Constant
     - Value
     - Set by
   * - ``MISS_QUEUE_DEPTH``
     - 32 (8 to 32 accepted)
     - bank size, see above
   * - ``RETIRE_QUEUE_DEPTH``
     - 32
     - how far one bank's lookups may run ahead of a miss
   * - ``IN_FIFO_DEPTH``
     - 5
     - the lookup credit loop, see Partition interfaces
   * - ``RET_FIFO_DEPTH``
     - 6
     - the return credit loop, see Partition interfaces
   * - ``REQ_BUF_DEPTH``
     - 2
     - the request credit loop, see Partition interfaces
   * - ``L2_REQ_CREDITS``
     - 16
     - the L2's request buffer
   * - ``WINDOW_DEPTH``
     - 64
     - quads in flight
   * - ``SEQ_W``
     - 7
     - a 6-bit window index and a wrap bit

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional mode
     - Shift mode
     - Clocks
   * - ``clk``
     - 1.176 ns (850 MHz)
     - 10 ns (100 MHz)
     - the hub, the banks, and the top's registers, counters and L2 link registers
   * - ``aclk``
     - 2.352 ns (425 MHz)
     - not used
     - the AXI4-Lite front end

``aclk`` is divided from ``clk`` outside the block, and each rising ``aclk`` edge coincides
with a rising ``clk`` edge at the pins. Both clocks are created on their ports with aligned
waveforms, so every path between them is timed as a synchronous path with one ``clk`` period.
There are no clock groups, no synchronizers and no asynchronous inputs. The front end is
clocked through the clock mux wrapper ``tl1_clock_mux``, around a kit cell, which passes
``aclk`` when ``test_mode`` is 0 and ``clk`` when it is 1, so one clock shifts every chain.

Both resets are synchronous and active low. Each partition and the top register their
``rst_n`` once on entry and reset their logic from that register, so a level's reset starts
and ends one cycle after its pin's. The top passes its ``rst_n`` port to the partitions
without a register, so every level enters and leaves reset at the same edge. The front end
registers ``aresetn`` once on ``aclk`` in the same way. Only control state is reset (valid
bits, pointers, counters, credits, lock and sector bits, LRU stacks). Wide data registers and
the SRAMs are not reset, because flip-flop state qualifies every use of them, and no
register that a reset clears sits behind a clock gate.

.. list-table::
   :header-rows: 1

   * - Reset
     - Synchronous to
     - Minimum length
     - Covers
   * - ``rst_n``
     - ``clk``, changing only at edges that coincide with rising ``aclk`` edges
     - two ``aclk`` cycles (four ``clk`` cycles)
     - the hub, the banks, the top's ``clk`` logic, and the partners on the address-unit,
       filter and L2 ports
   * - ``aresetn``
     - ``aclk``
     - two ``aclk`` cycles
     - the AXI4-Lite front end and the toggles of its handshake

Every register that a reset clears is cleared at the first edge at which its level's reset
register is low, and the SRAMs need no clearing, so a level is cleared by one edge of reset.
A core reset must also keep the AXI4-Lite readies low over at least one ``aclk`` edge. A
reset that is aligned with ``aclk`` and lasts one ``aclk`` cycle meets both, so the minimum
of two ``aclk`` cycles leaves one ``aclk`` cycle of margin. For ``aresetn``, the front end's
reset register must be low at one ``aclk`` edge, and two cycles again leave one of margin.
The testbench applies both resets at their minimum length.

A core reset alone clears every quad, lookup, request and fill in the cache, restores every
credit counter to its initial count, returns every LRU stack to its reset order, clears every
line's valid, lock and sector bits, and returns the registers and counters to their reset
values. The partners on the address-unit, filter and L2 ports are reset with it, so no beat or
credit is owed across it. The front end is not reset. The core side of the handshake does not
perform an access while ``rst_n`` or the top's reset register is low, and the toggles are not
reset by ``rst_n`` (see AXI4-Lite front end and registers). An access held in the front end
therefore waits, and is performed on the reset values in the first cycle in which the core is
out of reset. While ``rst_n`` is low the ports are gated as the interface states, by gates
at the top next to the pins.

An AXI4-Lite reset alone clears the front end's holding registers and response state, and
both toggles of each handshake. The acknowledge toggles are ``clk`` registers, reset from the
front end's reset register. Accesses held in the front end and responses not yet taken are
dropped. The cache, its registers and its counters are not affected. An access is posted at
the ``aclk`` edge at which it becomes complete in the front end, and the core side performs it
at the next ``clk`` edge unless the core is in reset. That edge comes before the front end's
reset register can fall, so a write whose AW and W transfers both completed before
``aresetn`` fell has taken effect. While the front end's reset register is low the core side
performs nothing, because its acknowledge toggles may already be cleared while a request
toggle is not. When both resets overlap, an access that the core has not yet performed is
dropped with the front end.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` at 1.176 ns, ``aclk`` at 2.352 ns
   * - ``shift``
     - 1
     - 1
     - ``clk`` at 10 ns, also clocking the front end

Each mode has its own SDC, arranged by clock and interface, in which ``test_mode`` and
``scan_en`` are held by case analysis.

Pipeline
--------

Every partition output is driven by a register, and every partition input goes into a
register or a FIFO write with at most one gate level in front of it. Flow control between
partitions uses credits, so no ready signal crosses a partition boundary. The address-unit
and filter ports are served by the hub's own registers, because a top-level stage with a
credit loop would need three or four 525-bit entries to keep one quad a cycle.

.. list-table:: Hit path, edge by edge
   :header-rows: 1

   * - Edge
     - Stage
     - Level
   * - 1
     - Quad input skid of two entries, with ``au_ready`` from a register
     - hub
   * - 2
     - Split: sequence number, window write, lookup output register ``bk_lk_*``
     - hub
   * - 3
     - Lookup input register ``lk_*``
     - bank
   * - 4
     - B1: tag read of all four ways, from the input register or the input FIFO
     - bank
   * - 5
     - B2 register: the lookup and its tags, from stage R or H
     - bank
   * - 6
     - B2: the replacement loop, which writes the set's state
     - bank
   * - 7
     - B3: tag write of an allocation, retire-queue push, miss-queue push
     - bank
   * - 8
     - Data read of the oldest retire entry whose data is present
     - bank
   * - 9
     - Return register ``ret_*``
     - bank
   * - 10
     - Return FIFO write
     - hub
   * - 11
     - Data stage and output register ``flt_*``, with one skid entry
     - hub

A quad is accepted at edge 1, and a hit quad in an idle cache raises ``flt_valid`` at edge
11, 10 cycles later, against the limit of 14. That leaves four cycles for repeater registers
on long wires. None is planned. Any that is
added is entered in this table at its edge, and the latency figure is measured again.

The split takes the oldest quad from the skid when the window has room for it. In the quad's
first cycle it assigns the sequence number, which is the window tail (a 6-bit index and a
wrap bit), and writes the window entry. In each cycle it issues, for each bank that holds a
lookup credit, the lowest-numbered remaining slot of the quad that falls in that bank. The
quad leaves the split when all its valid slots are issued. A quad with k valid slots in one
bank therefore takes k cycles, and a quad with no valid slot takes one. ``au_ready`` is the
hub's own room (two free skid entries), which the top gates as the interface states.

In the bank, the stages from B1 to B3 run in lookup order. B3 pushes a retire entry for every
lookup. The data read stage takes only the oldest retire entry, and only when its data is
present, a return credit is held and no fill writes the same data SRAM in that cycle. It never
waits on B2.

The data stage holds the window entry of the head quad, and the next one, read ahead so that
a quad can retire in every cycle. In each cycle it moves at most one entry from each bank's
return FIFO into the lowest-numbered valid slot of the head quad in that bank that has not yet
arrived. Because the split issues a quad's slots to a bank in slot order and the bank returns
them in lookup order, each entry lands in its own slot. The quad is retired in the cycle in
which its last slot arrives. It then goes to the output register or its skid entry with its
invalid slots set to zero, and the head advances. ``flt_ready`` steers only the
output register and the skid entry, and the data stage retires a quad only when the skid entry
is free.

With ``flt_ready`` held high, a stream of hit quads whose slots fall in distinct banks keeps
every stage busy once a cycle, so one quad retires per cycle. At 64 bytes a quad and 850 MHz
that is 54.4 GB/s.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro and count
     - Rows
     - Row address
     - Word
   * - Tags
     - ``fakeram_32x46``, one per way
     - 32
     - set
     - ``{12'b0, tag[33:0]}``
   * - Data
     - ``fakeram_256x128``, four per bank
     - 256
     - ``{set, way, chunk div 4}``
     - one 128-bit chunk
   * - Window
     - ``fakeregfile_64x64``, two in the hub, as one 64 x 128 memory
     - 64
     - sequence number bits 5 to 0
     - the entry in bits 23 to 0, zero above

The SRAMs are reached only through the wrappers ``tl1_tag_sram``, ``tl1_data_sram`` and
``tl1_window_ram`` in ``rtl/lib``. The fakeram macros have one port,
give read data one cycle after the read, and are modelled for simulation with ``rd_out``
unknown after a cycle that both reads and writes.

The tag SRAMs are read together, one word per way. A tag write takes all four for its cycle,
and B1 does not read in that cycle. Each tag wrapper asserts that no read is asked for in a
write cycle.

Chunk c of the line in set s and way w is stored in data SRAM (c mod 4) at row
``{s, w, c div 4}``. A hit reads one SRAM. A fill beat carries sector k, which is chunks 2k
and 2k+1, and writes them to SRAMs 0 and 1 for even k and to SRAMs 2 and 3 for odd k, at row
``{s, w, k div 2}``. A beat is written in one cycle, so the banks keep up with one beat a
cycle. In a cycle in which a fill writes the SRAM that the data read stage wants, the fill is
written and the read waits one cycle.

The window entry is ``{quad tag[11:0], slot valid[3:0], slot bank[7:0]}``, with two bank
bits per slot. The data stage needs no line or chunk, because a slot's chunk comes back from
its bank already selected. The requirements fix the window as two 64 x 64 register files, so
the memory is 128 bits wide against an entry of 24. The entry is split between them, its low
12 bits in the first and its high 12 bits in the second, so that both hold live data, and the
other bits are written as zero.
Both ports are clocked by ``clk``. An entry is read no sooner than two cycles after it is
written, so no read of an entry meets its write.

The state that the replacement loop reads and writes is held in flip-flops, so that a reset
clears it in one cycle and the next lookup sees it at once.

.. list-table:: Bank state in flip-flops
   :header-rows: 1

   * - State
     - Bits
     - Count
     - Flip-flops
   * - Valid, lock, sequence number, sector bits
     - 1 + 1 + 7 + 4 = 13
     - 128 lines
     - 1,664
   * - LRU stack of four way numbers
     - 4 x 2 = 8
     - 32 sets
     - 256

Entry 0 of a stack is the most recently used way and entry 3 the least. Every stack resets to
ways 3, 2, 1 and 0 in entries 0 to 3, so way 0 is the least recently used.

Partition interfaces
--------------------

The hub and each bank are joined by the groups below. The names are the hub's, with bank b's
field in bits ``[b*W +: W]``, and the bank's port names drop the ``bk_`` prefix.

.. list-table::
   :header-rows: 1

   * - Group
     - Hub signals
     - Direction
     - Bits a bank
     - Flow control
   * - Lookup
     - ``bk_lk_valid``, ``bk_lk_set``, ``bk_lk_tag``, ``bk_lk_chunk``, ``bk_lk_seq``
     - hub to bank
     - 50
     - lookup credit ``bk_lk_credit``
   * - Head
     - ``bk_head_seq``
     - hub to bank
     - 7
     - none, sent every cycle
   * - Return
     - ``bk_ret_valid``, ``bk_ret_data``
     - bank to hub
     - 129
     - return credit ``bk_ret_credit``
   * - Request
     - ``bk_req_valid``, ``bk_req_set``, ``bk_req_tag``, ``bk_req_way``,
       ``bk_req_sector_mask``
     - bank to hub
     - 46
     - request credit ``bk_req_credit``
   * - Fill
     - ``bk_fill_valid`` and the west bus ``fill_w_*`` (banks 0 and 1) or the east bus
       ``fill_e_*`` (banks 2 and 3)
     - hub to bank
     - 1 + 265 a bus
     - none, never refused
   * - Invalidate
     - ``bk_invalidate``
     - hub to bank
     - 1
     - one pulse
   * - Events
     - the bank's ``ev_hit``, ``ev_miss``, ``ev_sector_miss``, ``ev_stall_lock``,
       ``ev_stall_queue``
     - bank to top
     - 5
     - one-cycle pulses

A credit is spent in the cycle in which the sender loads a transfer into its output register.
The receiver returns it, when the buffer entry is free again, as a one-cycle pulse from a
register, and the sender takes the pulse into an input register. The sender may spend a
credit whose pulse is in that input register in the same cycle. The credit loop is the number
of cycles from one spend of a credit to the earliest next spend of it, and a link carries one
transfer a cycle when its initial credit count is at least its loop. The lookup and return
links hold one credit more than their loops, so that each still runs at full rate with a
repeater register added on the wires between the hub and a bank.

.. list-table::
   :header-rows: 1

   * - Credit
     - Sender
     - Buffer
     - Initial count
     - Loop
     - Rate
   * - Lookup
     - hub split
     - bank input FIFO
     - ``IN_FIFO_DEPTH`` = 5
     - 4 cycles
     - one a cycle
   * - Return
     - bank data read stage
     - hub return FIFO
     - ``RET_FIFO_DEPTH`` = 6
     - 5 cycles
     - one a cycle
   * - Request
     - bank miss queue
     - hub request buffer
     - ``REQ_BUF_DEPTH`` = 2
     - 4 cycles
     - one every second cycle
   * - L2 request
     - hub link unit
     - the L2's buffer
     - ``L2_REQ_CREDITS`` = 16
     - set by the L2
     - see L2 link

The lookup loop is four cycles. A lookup is loaded into ``bk_lk_*`` at edge E, reaches the
bank's input register at E+1, has its tag read issued and its ``lk_credit`` pulse loaded at
E+2, reaches the hub's input register at E+3, and the credit is spent again at E+4. A lookup
in the input register moves on in every cycle, to the tag read or into the FIFO, so the FIFO
of five holds every lookup for which a credit is out.

The return loop is five cycles. A data read is issued and its credit spent at edge E, the
return register is loaded at E+1, the hub's return FIFO is written at E+2, the entry is moved
into the data stage and ``bk_ret_credit`` loaded at E+3, the pulse reaches the bank's input
register at E+4, and the credit is spent again at E+5. With four credits a bank would return
at most four chunks in five cycles, and the stream of hit quads would fall to 800 quads per
1,000 cycles. Five credits give full rate, and the sixth is the margin for a repeater
register.

The request loop is four cycles, from the bank's request register at edge E through the hub's
request buffer at E+1 and its release to the L2 register with the pulse at E+2, to the bank's
input register at E+3. Two credits let one bank send a request every second cycle, and the
four banks together offer more requests than the one a cycle that the link can send.

The head needs no credit. It is loaded into a register for each bank copy and into the bank's
input register, so a bank sees the head two cycles late. The fill needs no credit, because
the bank writes every beat in the cycle after its input register.

The replacement loop and line locks
-----------------------------------

A lookup's tags come from its B1 read. A read is issued in a cycle only when a lookup is
available, no tag write takes the SRAMs, and stages R and H hold at most one lookup between
them. The lookup is then in stage R for the next cycle, with its tags on ``rd_out``. The B2
register takes a lookup and its tags from H if H holds one, and otherwise from R, whenever it
is empty or its lookup leaves B2. A lookup in R that the B2 register does not take moves into
H, which has two entries, so that a lookup read as B2 starts to wait still finds room there.

Those tags may be older than an allocation. An allocation of set s, way w and tag t replaces
way w's tag for every lookup of set s, and is written in B3, the cycle after B2 decides it.
Every copy of a lookup's tags, in R, in H or in the B2 register, takes the tag that B3 writes
in that cycle. No read is issued in a cycle with a tag write, so every allocation made after
a lookup's read reaches its tags exactly once. No allocation is made while a lookup waits in
B2.

In B2 the bank reads the set's state, compares the four tags of the B2 register, with the
tag that B3 writes in that cycle (a way hits when it is valid and its tag is equal), picks the
outcome and writes the new state at the end of the cycle, all in one cycle, so that the next
lookup to the same set sees it. The B2 register keeps the tag SRAMs' output out of this
path.

.. list-table::
   :header-rows: 1

   * - Outcome
     - Condition
     - State written in B2
     - Work in B3
     - Event
   * - Hit
     - base: a way hits. final: a way hits, and its sector bit is set or a retire entry or
       the entry in B3 waits on the same set, way and sector
     - the way becomes most recently used, takes the lookup's sequence number, and is
       locked
     - retire push
     - ``ev_hit``
   * - Sector miss (final)
     - a way hits, its sector bit is clear, and no retire entry or entry in B3 waits on the
       same set, way and sector
     - as for a hit
     - retire push, miss push with a one-hot mask
     - ``ev_sector_miss``
   * - Miss
     - no way hits, and some way is unlocked
     - the least recently used unlocked way is allocated: valid, locked, the lookup's
       sequence number, sector bits clear, most recently used
     - tag write, retire push, miss push (base ``1111``, final one-hot)
     - ``ev_miss``
   * - Wait for a way
     - no way hits, and every way is locked
     - none
     - none
     - ``ev_stall_lock``
   * - Wait for a queue
     - otherwise, the retire entry or miss entry that the outcome needs is not free,
       counting the entry in B3
     - none
     - none
     - ``ev_stall_queue``

A lookup that waits keeps B2, and the bank stalls behind it. Each waiting cycle counts one
event, and a lookup that has both causes counts as waiting for a way.

The pick reads lock bits only. Whether the data stage has passed a line's sequence number is
decided beside the loop, by a compare that clears lock bits, so the wraparound compare is not
in the one-cycle path. A late unlock costs only a few cycles.

Every cycle, for every locked line, the bank computes (head - seq) mod 128 from its copy of
the head. When that value is between 1 and 64, the line's quad has retired and the lock is
cleared. A B2 write to the same line in the same cycle wins. The range is safe because a
locked line's number is never more than 63 ahead of the bank's head copy. The split assigns
a number at most 63 ahead of the head of its cycle. The lock is first compared five cycles
later, with a head copy that is two cycles old, so the copy is never older than the head from
which the number was assigned. That margin is three cycles, so the head broadcast may take at
most three repeater registers beyond any that the lookup path takes. The head advances one
number at a time, so a passed line is seen at distance 1 and cleared before it could alias.

A sequence number compared only in the loop would alias once a line had gone unreferenced
for 128 quads, and the head quad could then wait for ever on a line that nothing holds. The
lock bit removes that case.

A way whose fill is still in flight is never picked as a victim. In the base revision a
request asks for the whole line and the requesting lookup waits for all four sectors. In the
final revision a request asks for the one sector that its lookup waits for. Either way the
lookup holds the line's lock until the data it asked for has arrived.

The head quad never waits on a younger quad. In each of its banks every earlier lookup
belongs to an older quad, which has retired, so only its own other lookups (at most three)
can hold ways in its set, and one way of four is always free. Fills are never blocked, the data
read stage never waits on B2, and the front entry of a return FIFO always belongs to the
oldest quad that uses that bank.

In the final revision the search for a waiting request covers every retire entry and the
entry in B3. Without the entry in B3, two back-to-back lookups of one absent sector would both
request it, and a late second beat could land in the way after it had been reused.

.. list-table:: Assertions
   :header-rows: 1

   * - Where
     - Property
   * - Bank
     - Every LRU stack is a permutation of the four ways.
   * - Tag wrapper
     - No read is asked for in a write cycle.
   * - Bank
     - No set holds one tag in two valid ways.
   * - Bank
     - No fill beat arrives for a set, way and sector with no outstanding request, and no
       way with an outstanding request is allocated.
   * - Top
     - No AW, W or AR transfer completes in an ``aclk`` cycle in which ``rst_n`` is low.

The RTL's assertions are off while ``scan_en`` is high and from then until the next core reset,
because shift mode leaves every register in an arbitrary state. Each partition keeps that
condition in a register that ``scan_en`` sets and ``rst_n`` clears. The register drives only
the assertions, so synthesis removes it.

L2 link
-------

Each bank holds ``MISS_QUEUE_DEPTH`` requests ``{set, tag, way, sector mask}``. The oldest is
loaded into the bank's request register when a request credit is held. The hub holds
``REQ_BUF_DEPTH`` requests for each bank, and its link unit takes them from the four banks in
round-robin order. It loads one into its L2 request register when it holds an L2 credit, and
frees that buffer entry. It starts with ``L2_REQ_CREDITS`` credits, spends one on each request
and regains one for each ``l2_req_credit`` pulse, counted one cycle late, which only delays
its use. The request's line address is ``{tag, set, bank}``, and its fill id is
``{bank, set, way}``. The outstanding beat count rises by the number of sectors in the mask
of each request sent and falls by one for each beat.

The top holds one plain register stage on each path of the link: the request out, with its
valid gated with ``rst_n`` at the port, the credit in, and the fill in, whose valid is ignored
while the top's reset register is low.

A fill beat goes into the hub's input register and then, with bank b = id[8:7], raises
``bk_fill_valid[b]`` and loads the west fill bus (banks 0 and 1) or the east one (banks 2
and 3). A bus leaves the hub on the side of the banks that it serves, which halves the wires
of four separate buses, and a beat reaches every bank with the same latency. The bank takes
the beat into its input register, writes its two chunks in the next cycle and sets the
sector bit at the end of that cycle. In the base revision the line is present once all four
sector bits are set, so beats may arrive in any order and interleaved with other lines.

In the final revision every request asks for the sector that its lookup needs, on a tag miss
too. A lookup that finds its line present without its sector requests that sector and keeps
its way, unless a request for it already waits (see The replacement loop and line locks).

AXI4-Lite front end and registers
---------------------------------

The front end runs on ``aclk`` and holds the channel handshakes and responses. AW and W are
taken independently into holding registers, and AR into its own. The registers and counters
run on ``clk`` and are read and written across the synchronous boundary. An access is passed
to the core side by a request toggle in the front end and answered by an acknowledge toggle
on the core side, one pair for writes and one for reads.

The front end flips the write toggle at the ``aclk`` edge at which the later of the AW and W
transfers completes, and the read toggle at the AR transfer. The core side performs the
access at the first ``clk`` edge at which the toggles differ and neither the core nor the
front end is in reset. For a read it captures the data in a register. It then flips its
acknowledge toggle. The front end raises ``axi_bvalid``, or ``axi_rvalid`` with the data,
at the ``aclk`` edge at which it sees the acknowledge. A read and a write performed at the
same edge read the register's value from before the write. The AW, W and AR readies are gated
at the ports with ``rst_n`` and ``aresetn``, and ``axi_bvalid`` and ``axi_rvalid`` with
``aresetn`` alone, so a response that waits can be taken during a core reset.

.. list-table:: Counter sources
   :header-rows: 1

   * - Counters
     - Counted from
   * - ``QUADS``, ``LOOKUPS``, ``STALL_FILTER``
     - the top's address-unit and filter ports
   * - ``HITS``, ``MISSES``, ``SECTOR_MISSES``, ``STALL_LOCK``, ``STALL_QUEUE``
     - the sum of the four banks' events
   * - ``STALL_WINDOW``, ``STALL_BANK``, ``STALL_CREDIT``
     - the hub's events
   * - ``FILL_BEATS``
     - the top's fill input register

Events are registered one-cycle pulses, captured in the top beside their source and registered
again beside each counter, because the event registers stand at the port edges and the
counters at the north end of the west strip, about 210 µm away. A counter's carry and that
wire then fall in different cycles (runs, Layout through placement). An event reaches its
counter well within the eight cycles that the interface allows. ``STATUS.IN_FLIGHT`` is the
hub's count of quads taken into its skid and not yet transferred to the filter, and
``STATUS.IDLE`` is the hub's idle signal, which is high when nothing is in flight, no request
is buffered, no beat is outstanding and no invalidation is running.

An invalidation is run by the hub while ``CTRL.INVALIDATE`` is set, and the top holds
``au_ready`` low meanwhile. Once the hub is idle apart from the invalidation itself, it sends
one ``bk_invalidate`` pulse to every bank and one ``inv_done`` pulse to the top, which clears
``CTRL.INVALIDATE``. A bank clears every valid, lock and sector bit in that cycle and leaves
the LRU stacks as they are.

Floorplan
---------

Utilization is the standard-cell area of the synthesized netlist after scan insertion, with
the spare cells and without fill or decap, over the core's whole rows less the macro
footprints. The rows stop short of the core's height by less than a row. The partition outlines
are fixed at RTL freeze from the measured standard-cell area S of each partition's base
revision, so that the base revision is at 52%. The final revision must then be at most 56% in
the same outline, so its standard-cell area may be at most 56/52 = 1.077 times the base
revision's at every level. Both revisions are synthesized with scan before the freeze, and
the outlines are not frozen until every partition meets that ratio.

.. list-table:: Outline formulas (µm and µm²)
   :header-rows: 1

   * - Quantity
     - Formula
   * - Bank macro footprint
     - 4 x 16.72 x 84 + 4 x 6.08 x 11.2 = 5,890
   * - Hub macro footprint
     - 2 x 8.36 x 28 = 468
   * - Bank core area
     - A_bank = 5,890 + S_bank / 0.52
   * - Hub core area
     - A_hub = 468 + S_hub / 0.52
   * - Bank outline
     - W_bank = A_bank / H_bank, with H_bank at least the data SRAMs' 84
   * - Hub outline
     - H_hub = 2 H_bank + 10, W_hub = A_hub / H_hub
   * - Die
     - W_die = 10 + 2 W_bank + 10 + 8 + W_hub, H_die = 10 + 2 H_bank + 10 + 10

H_bank is chosen so that W_die / H_die is nearest 4/3, and each partition's outline adds its
core margin on every side. From the first estimates of the bank (about 11,500 µm², or
118 x 97 µm) and the hub (about 6,900 µm² with its port registers, about 35 µm wide) the die
is about 291 x 224 µm, a ratio of 1.30. These figures are replaced at the freeze.

The hub is a vertical spine in the middle of the die, from the north strip to the south
strip. Banks 0 and 1 stand west of it (north and south) in orientation R0, and banks 2 and 3
east of it, placed MY, so that every bank's port pins face the hub. The east banks are in the
same rows as the west ones, so the gap between banks 2 and 3 has the height of the west
street.

.. list-table:: Channels
   :header-rows: 1

   * - Channel
     - Size
     - Holds
   * - West strip
     - 10 µm wide
     - the top's L2 link registers at the mouth of the west street, and the AXI4-Lite front
       end, registers and counters at the north end
   * - North strip
     - 10 µm high
     - the gate on ``au_ready`` and the wires from the registers to the hub
   * - South strip
     - 10 µm high
     - the gate on ``flt_valid``
   * - West street, between banks 0 and 1
     - 10 µm high
     - the L2 link, clock and reset wires, and in a bay of 16 µm at its middle one repeater
       on each of the L2 link's 334 wires between the west strip and the hub, in both
       directions, and the tap of the hub's clock branch
   * - Street between the hub and the west bank column
     - 10 µm wide
     - no cells, the wires between the hub and banks 0 and 1, the west fill bus and the L2
       link's turns into the hub
   * - Street between the hub and the east bank column
     - 8 µm wide
     - no cells, the wires between the hub and banks 2 and 3

Every channel is at most 10 µm wide. The top's own cells are placed in the west, north and
south strips next to the pins and partition edges that they serve. No street holds cells but
the west street's repeater bay. Unbroken, the wires into the hub were a single segment of about
2.1 kΩ on M4, and sign-off read up to 220 ps of slew at the hub's pins against 200 (design
review, D10); the hub's L2 request outputs, whole, read 202 ps at the west end. Every L2 link
wire that crosses the street therefore has a repeater in the bay, in either direction.

Each partition input but the clock drives one buffer that stands at its pin, from before the
timing-driven placement to the end of the flow, and the wire from the pin to it is never
buffered again. A partition's timing view then shows that buffer's pin alone at each input
(at most 1.4 fF), and the limit that it gives the top is that of the buffer's input. Where the
placement had moved an input's first buffer inside the partition, the view gave the top
13.8 fF and a slew limit of 174.7 ps at the pin (design review, D11). The L2 link's registers and their drivers stand in the west strip at the mouth of
the street, in a group of their own, between the AXI4-Lite group to the north and the rest of
the top's cells to the south.
The plan's streets of about 5 µm beside the hub overflowed by about 7,000 tracks at the top's
first placement, on the west side, where the west fill bus turns down to bank 1 and the L2
link turns into the hub. At 10 µm on the west and 8 µm on the east the overflow fell to a few
tracks (runs, top-level placement). The west street's horizontal tracks on M2
(seven per 0.27 µm), M4 (0.048 µm pitch) and M6 (0.064 µm pitch) come to about 62 a µm, or
620 in the street, for the 334 wires of the L2 link and the four clock and reset wires. A
horizontal cut through the hub crosses about 880 wires, against about 48.6 vertical tracks a
µm on M3 and M5, or 1,700 across 35 µm. The hub's global route is checked for overflow at its
narrowest cut, and the top may carry return buses over the hub on M7.

.. list-table:: Pin sides
   :header-rows: 1

   * - Level
     - Edge
     - Pins
   * - Top
     - north, above the hub
     - ``au_*`` (194)
   * - Top
     - south, below the hub
     - ``flt_*`` (526), and beside them the test ports (50)
   * - Top
     - west, at mid-height on the west street
     - ``l2_*`` (334), ``clk``, ``aclk``, ``rst_n``, ``aresetn``
   * - Top
     - west, north end
     - ``axi_*`` (106)
   * - Bank
     - the edge facing the hub
     - every port
   * - Hub
     - west and east
     - each bank's groups, level with that bank's pins, and on the west edge at the street
       the L2 link
   * - Hub
     - north
     - ``au_*``, and at the north-west corner the configuration, status and events
   * - Hub
     - south
     - ``flt_*``, and at the west end the scan ports

Pins on west and east edges are on horizontal layers, and the bank's are all on M4. Pins on
north and south edges are on vertical layers. The partitions route on M1 to M6. The top routes signals on
M2 to M7, and M7, which is vertical, crosses the partitions, so every horizontal top-level
wire stays in a channel. M8 and M9 carry power only.

In a bank the four data SRAMs stand in a row along the edge away from the hub. They form
facing pairs, SRAMs 0 and 1 and SRAMs 2 and 3, one placed MY and one R0, so that each pair's
pins face a shared logic channel. A fill beat writes one pair, and its data arrives in that
pair's channel. The tag SRAMs, the set state and the loop sit near the hub edge, beside the
port pins. In the hub the quad input and the split are at the north end and the output
register at the south end. The return FIFOs and the data stage sit where the four banks'
return pins meet, and the window SRAMs and the link unit between them.

Spare cells
~~~~~~~~~~~

Every level holds spare cells, so that a late change can be made in metal alone. They are
placed in clusters, one in each square of a grid over the core that holds at least ten logic
cells, at the middle of that logic, after the first global placement. A cluster's gate inputs
are tied low through tie cells of at most four loads each, so that taking an input off its tie
redraws only a short net. Outputs are left open. The gates and tie cells are dont_touch. Each
spare scan flip-flop has its clock on its level's ``clk`` net, so that the tree builder takes
it as a sink, its scan enable on ``scan_en``, and its data and scan inputs tied. It stays off
the chains, so that a change can stitch it into one. The spares are legalized and held with the
partitions' pin buffers before the timing-driven placement. The library has no two-input
multiplexer, so an AO22 with an inverter stands in for one.

.. list-table:: Spare cluster mixes (ASAP7 RVT cells)
   :header-rows: 1

   * - Mix
     - Cells
     - Area
   * - Every level
     - 2 INVx1, BUFx2, 2 NAND2x1, 2 NOR2x1, AND2x2, OR2x2, AO21x1, AOI21x1, OA21x2, AO22x1,
       XOR2x1, SDFHx1, and 8 TIELOx1
     - 2.0 µm²
   * - The top's squares where a tenth or more of the cells belong to the register file
     - 4 INVx1, 2 BUFx2, 2 NAND2x1, 2 NOR2x1, 6 AND2x2, 2 AND3x1, 2 NAND3x1, 2 OR2x2,
       2 OR3x1, 4 AO21x1, 4 AOI21x1, 4 OA21x2, 2 AO22x1, 5 AO31x2, XOR2x1, 2 SDFHx1, and 30
       TIELOx1
     - about 6.9 µm²

The larger mix is sized for a change to the control registers and the twelve counters (about
20 gates and two flip-flops, with one gate for each counter's clock gate) with margin, and
serves the change of the metal revision eco1 (Metal revision eco1).

The pitch follows from the wire that a spare can drive within a stage's budget. A spare gets
a quarter of the period at SS, 294 ps, for itself and its wire. On the platform's signal wire
(about 32 Ω and 0.17 fF a µm), a NAND2x1 at SS takes about 80 ps to drive 60 µm and a gate
input, and about 150 ps for 120 µm, so a spare reaches any cell within 120 µm inside that
budget. In the partitions, whose logic fills the core, the pitch is set so that the spares'
area is about 1% of the standard-cell area, and the farthest logic cell lies within 31 µm. In
the final bank the floorplan limit of 56% leaves 0.53 points, or about 0.9% of its cell area,
so its pitch is set wider. The top's logic lies in strips along the west and north edges, and a
pitch of 40 µm puts a cluster in every square of the register file's region.

.. list-table:: Spares by level
   :header-rows: 1

   * - Level
     - Pitch
     - Clusters
     - Cells (scan flip-flops)
     - Area
     - Share of cell area
     - Farthest logic cell
     - Utilization with spares (without), base / final
   * - ``tl1_bank``
     - 33 µm
     - 12
     - 276 (12)
     - 24.1 µm²
     - 0.7%
     - 31.0 µm
     - 52.40% (51.97%) / 55.90% (55.47%)
   * - ``tl1_hub``
     - 17 µm
     - 26
     - 598 (26)
     - 52.3 µm²
     - 1.2%
     - 20.3 µm
     - 52.75% (51.92%) / 52.75% (51.92%)
   * - ``naartjie_tl1``
     - 40 µm
     - 9, of which 3 large
     - 366 (12)
     - 32.8 µm²
     - 2.1%
     - 120.1 µm
     - −

The figures are those of the layout at the frozen design's commit (runs, spare cells and the
metal-only change). The floorplan check counts the spares in the utilization that it holds to
the limits, and the cell count and SLVT checks report them apart from the logic. The top's
share is twice the partitions' because its three large clusters serve the one late change that
the plan foresees, in a level whose own logic is small.

Clocking
--------

``clk`` enters on the west edge at mid-height. Each partition builds its own tree from its
``clk`` pin in its own run, and all four banks are one layout with one insertion delay. Within
a partition the SRAMs' clock pins are on the register tree, so that an SRAM and the registers
around it are clocked together.

The top's registers stand in an L along the west, north and south strips, and its partitions'
clock pins lie in the channels beside the hub, so a tree built by the tree builder over the
whole die puts its branch points over the partitions, where no rows stand. The top's tree is
therefore built from a placed trunk:

* a root buffer beside the ``clk`` port, in the west strip;
* one branch for the registers of each strip, one for each strip's clock gates of one fanout
  (the counters' gates, the L2 link's fill gate, its request gate), and one for each
  partition's clock pin;
* on each branch a head buffer at the root, the branch's delay chain, a driver, repeaters at
  most 90 µm apart along the strips, and a tap at the centroid of the branch's registers or
  gates, or in the row nearest the partition's pin (the hub's in the repeater bay);
* the tree builder grows trees only below the taps and the clock gates, and behind the test
  clock mux.

The delay chains at the root bring every branch to the latest one at SS: a register branch's
mean arrival, a gate branch's registers behind the gates, and a partition branch's pin
arrival plus the latency of the partition's port registers that its routed timing view gives.
The last buffer of each chain is sized to bring its branch closest at SS and FF together. The
layout measures the branches again on the extracted wires and corrects a branch only where it
is out by more than 25 ps, since each routing moves the branches by 10 to 20 ps. On the
layouts of the clean run, every branch lies within about 27 ps of the others at SS, the top's
port skew is about 30 to 40 ps at sign-off against the 58.8 ps bound, and the deepest
register is 17 cells from the port.

``aclk`` enters beside ``clk`` and reaches the front end through the clock mux. Its tree is
balanced with that of ``clk`` at the registers of the handshake, because every path between
them has one ``clk`` period. The strips' registers are clocked as late as the partitions' own,
about 630 ps at SS, while the front end's tree alone is about 120 ps deep, so a chain of
buffers after the mux delays the front end's whole tree in both modes. The chain's buffers
stand 30 µm apart, so that wire carries part of their delay as it does in the tree, and the
last two are sized so that the two clocks' mean register arrivals meet within a few ps at SS
and at FF. The layout balances the chain at the clock tree and again on the extracted wires.
The mux takes ``clk`` at the root of its tree, not as a leaf, so that in shift mode the front
end's tree stays level with ``clk``'s.

Power grid
----------

Each partition has its own grid on M1 to M6, and its M6 straps are its supply pins. The top
has M7 straps, which land on the partitions' pins and on its own rows, and an M8 and M9 mesh
above them. Of the static IR-drop limit of 3% per rail, each partition takes 1%, measured from
its own pins, and the top 2%, measured to the partitions' pins and its own cells. The two
drops add, so a cell in a partition sees at most 3%.

SRAM power for that analysis is 8 mW per ``fakeram_256x128``, 2 mW per ``fakeram_32x46`` and
3 mW per ``fakeregfile_64x64``. A bank draws 4 x 8 + 4 x 2 = 40 mW in its SRAMs and the hub
6 mW, so the top's grid carries 166 mW of SRAM power besides the cells of every level. Each
partition's sign-off limits carry the power of its own SRAMs. At the top the sign-off command
takes each hardened partition's power from that partition's own run by default, and counts
every copy with it, so the partitions' power, SRAMs included, is counted at the top and the
top's limits need no power table of their own.

M7 to M9 have 0.4 ohm a square in this kit, and the partitions draw about 4 W/mm² with their
SRAMs, so the top's straps are dense:

=====  =========================  ==========  ================================================
Layer  Width and spacing (µm)     Pitch (µm)  Placement
=====  =========================  ==========  ================================================
M7     0.544, 0.128               5.44        a VDD and a VSS strap on either side of each
                                              bank column's centre line, edges on the 32 nm grid
M8     2.0, 1.0                   6.0         the widest strap and the least spacing allowed
M9     1.7, 1.0                   5.4         divides the bump pitch
=====  =========================  ==========  ================================================

The drop analysis of the sign-off command draws each hardened partition's current from the
midpoint of each of its M6 pin straps, which for a bank lies on its centre line. With the M7
pitch of 5.4 µm those points lay up to 1.2 µm along the 0.288 µm pin straps from the nearest
M7 strap, and that step alone cost several mV at each bank. At 5.44 µm, 32 pitches span the
two bank columns' centres, so every bank has a strap of each net within 0.44 µm of its
centre line.

The top is fed from the package's bumps, one for each rail on every eighth M9 strap of its
net (43.2 µm apart), 43.2 µm apart along the strap, with the rails' rows staggered by half
that: 35 bumps for each rail, about 12 mA a bump on average (283 mW at 0.7 V). Each bump's
16 µm pad lands on every M9 strap of its net beneath it (two or three), and the top's sign-off
configuration names four points on each of those straps, 4 µm apart, as the supply's sources.
scripts/bump_sources.py writes them from the grid script. The pitch is an integration
assumption and is repeated in the integration notes.

The top's drop figure rests on the following:

- each partition's own run adds its SRAM power to its cells' power at the workload's activity
- each partition's run passes on the same layout and RTL that the top holds, or the top
  stays open
- one named bank instance gives the power of all four copies, which holds because the
  workload's slots fall evenly on the four banks

Budgets
-------

The period is 1,176 ps. At SS, 0.63 V and 100 C, with 5% OCV derates and 35 ps of setup
uncertainty, (1,176 - 35) / 1.05 = 1,087 ps of path remain in a cycle. Hold uses 8 ps of
uncertainty and is also checked at FF. The SRAMs' clock-to-output is 218 ps, derated by 10%
to 240 ps because their views are typical only, so every figure that rests on an SRAM path is
an estimate. Their setup and hold at the pins are 50 ps.

Each side of a partition boundary may use at most 40% of the period, or 470 ps. The
partitions' SDCs take inputs as arriving 706 ps after the edge and give outputs 706 ps for
the other side, so each partition's own sign-off holds it to 1,176 - 706 - 35 = 435 ps from
a pin to its register or from its register to a pin, within its share. Between two
partitions at those limits the top's wire has 1,176 - 35 - 2 x 435 = 271 ps, more than the
1,176 - 2 x 470 - 35 = 201 ps that the shares leave. Every partition output is a register
and every input has at most one gate level in front of a register, so each side uses far
less than its share.

The inputs that the top drives from its own ports with no register between (``rst_n`` and
``scan_in`` of every partition, and the hub's ``au_valid``, ``au_quad`` and ``flt_ready``) are
launched from the top's reference register. At FF, with the early derate on that launch and the
late one on the partition's clock pin, the launch stands before the partition's own reference
register, so the partitions' SDCs give those inputs a minimum input delay of -50 ps in every
revision and mode, and ``rst_n``, which the top times from ``aclk``'s registers in functional
mode, one of -70 ps. Their layouts pad these paths for that time, and their sign-off judges hold
against it. The flat timing measures the offset on each routed top and fails where it exceeds
the budget at FF (integration notes, section Partition budgets). Every other partition input
keeps a minimum input delay of 0.

The top's own constraints count its inputs from the mean arrival at the top's registers, and
the flat timing from the mean at every register, the partitions' included. In shift mode the
front end, clocked through the test clock mux, stands late among the top's registers, so at SS
the top's mean stands after the flat one. The top's layout therefore also judges its inputs'
paths into registers at SS in shift mode against a launch 30 ps earlier than its constraints'
own, and pads each path that falls under its hold margin there with a buffer at the register's
pin; sign-off judges them against the constraints as they stand.

.. list-table:: Port budgets in functional mode
   :header-rows: 1

   * - Ports
     - Clock
     - Input and output delay
     - Left inside
   * - ``au_*``
     - ``clk``
     - 470 ps
     - 671 ps
   * - ``flt_*``
     - ``clk``
     - 470 ps
     - 671 ps
   * - ``l2_*``
     - ``clk``
     - 650 ps
     - 491 ps
   * - ``axi_*``
     - ``aclk``
     - 1,180 ps
     - 1,137 ps
   * - ``rst_n``
     - ``aclk``
     - 294 ps input
     - see below
   * - ``aresetn``
     - ``aclk``
     - 588 ps input
     - see below

"Left inside" is the period less the port's delay and the setup uncertainty. ``rst_n`` is
constrained against ``aclk`` because it changes only at ``aclk`` edges. It reaches every
partition's ``rst_n`` pin, whose budget expects it by 706 ps, and it gates ``l2_req_valid``,
which has 491 ps inside. An input delay of a quarter of the ``clk`` period, 294 ps, leaves
412 ps for the wire to the farthest partition and 197 ps for the gate on the west edge.
``aresetn`` gates every AXI4-Lite output, which has 1,137 ps inside, and an input delay of a
quarter of the ``aclk`` period, 588 ps, leaves 549 ps for that gate beside the pins. In shift
mode every port keeps the boundary rule at the 10 ns period, so an input arrives 6 ns after
the edge and an output leaves 6 ns for the other side.

The replacement loop runs from the set-state flip-flops and the B2 register through the
four 34-bit compares with the B3 correction, the selection of the set's state, the pick and
the state write. The review estimated the planned loop, which began at the tag SRAMs' outputs
and held the wraparound compare, at about 830 ps at SS with the SRAM derate, OCV and
uncertainty, against the period of 1,176 ps. The specified loop has neither, which shortens
it, but the final revision adds its sector checks to the same path, so the estimate guides
and does not bound it. Its slack is measured on the bank's routed layout.

At most 28% of the cells of every level are SLVT, counted by a project script.

The workload prints ``FIGURE hit_quads_per_kcycle N``, the quads returned over 1,000 cycles
of hit quads whose slots fall in distinct banks with ``flt_ready`` held high (goal 1,000),
and ``FIGURE hit_latency_cycles N``, the latency of one hit quad in an idle cache, which is the
number of cycles from the accepting edge to the edge that raises ``flt_valid`` (goal at most
14).

Scan and clock gating
---------------------

Every flip-flop is a scan flip-flop. The flip-flops are swapped by script after synthesis
and stitched by location after the first global placement. The hub has six chains and each
bank four, whose ports are declared in the partition's RTL with ``scan_out`` tied low until
the chains are stitched. The top connects the partitions' chains to ``scan_in`` and
``scan_out`` bits 21 to 0 (hub chains 0 to 5, bank k chains 4k+6 to 4k+9) and has four chains
of its own, 22 to 25. Every chain holds at most 1,500 flip-flops.

.. list-table:: Flip-flop estimate
   :header-rows: 1

   * - Level
     - Main groups
     - Flip-flops
     - Per chain
   * - Bank
     - line state 1,664, miss queue 720, retire queue 320, LRU 256, fill register 266, hold
       stage 186, input FIFO 245
     - about 4,000
     - about 1,000
   * - Hub
     - return FIFOs 3,072, output register and skid 1,050, fill registers 802, assembly
       register 516, input skid 386, request buffers 360, lookup registers 200
     - about 6,700
     - about 1,120
   * - Top
     - counters 576, fill and request registers 333, front end and registers about 270
     - about 1,200
     - about 300

Four chains would leave the hub at about 1,680 flip-flops a chain, over the limit, because
of the return FIFOs that full rate needs. The hub therefore has six chains, and the top 26 in
all. A miss-queue depth of 32 adds 720 flip-flops to a bank, which stays within the limit.

Clock gates are instantiated only through the wrapper ``tl1_clock_gate``, with
``test_enable`` on ``scan_en``, on wide register groups that load under an enable (FIFO and
queue entries, the fill and return registers). Synthesis may infer more. In shift mode
``scan_en`` opens every gate, so every chain shifts on every ``clk`` edge.

Metal revision eco1
-------------------

The metal revision eco1 is the final revision with ``CTRL.FREEZE`` and
``CONFIG.METAL_REVISION`` (interface, Metal revision eco1), made at the top on the spare cells
of the frozen final layout. The partitions are those of the final revision. The RTL and
testbench changes are patches in ``eco/eco1`` that make applies to copies of ``rtl/`` and
``tb/``. The released sources stay as they are, so make rebuilds the frozen layout from them.

The change is mapped by hand onto the patched RTL's function, gate by gate, and a script finds
the nets that it taps in the frozen layout by simulating the netlist from its registers and
ports. Each counter's clock gate enable is the inverse of one AND of the term that no write,
clear or reset forces an update and the three inverted event bits. The change replaces those
three bits with one AO31 of them and FREEZE, so that the AND reads the event bits as idle while
FREEZE is 1. The forced terms' paths from the reset and the register writes, which are the
counters' critical paths, keep their cells and wires.

.. list-table:: The change on spares
   :header-rows: 1

   * - Function
     - Spares
   * - FREEZE register, on the top's shortest scan chain
     - SDFHx1, with two BUFx2 on its scan input
   * - Next state: 0 in reset, else ``write_data[3]`` on a CTRL write of byte 0, else held
     - AO22x1, AND2x2
   * - FREEZE to the three clusters beside the counters, and to the next state
     - three BUFx2 and three INVx1
   * - Each counter's event term
     - AO31x2, twelve in all
   * - CTRL bit 3 and CONFIG bits 23 to 20 on the read data registers' next state
     - NOR2x1, two AO21x1

The changed nets are routed on the signal layers M1 to M7 with the router's incremental mode,
so that nets which only gain a pin keep their wires. The base layers, and the supply layers M8
and M9 with the vias to them, keep every shape of the frozen layout. M5 to M7 could not be held
as well, because the counters' event and forced-update nets run on them across the register
file's strip and a change that left them whole missed setup by 37 to 98 ps (runs, Spare cells
and the metal-only change eco1). The revision's sign-off configuration includes the top's, adds
``[frozen]`` with the frozen final top's DEF as its start, and runs with ``variant=eco1`` and
``partitions=final``. The frozen table holds M1 as well, whose mask the change leaves as it
was, and there the check reads each new or removed via's M1 shape at a cell's pin as a change,
so eco1's sign-off stays open on that one item (design review, E10). Its equivalence checks are held to the patched RTL's synthesized netlist
and to the patched RTL.

Speed grade 950 MHz
-------------------

The speed grade ``950`` is the final revision at 950 MHz, built as a revision of every level
(``tl1_bank-950``, ``tl1_hub-950`` and ``naartjie_tl1-950``). It keeps the final revision's
outlines, signal and supply pin positions, macros, partitions, corners, 5% OCV derates and
uncertainties (35 ps setup, 8 ps hold), and does not carry the change of the metal revision
eco1. The 850 MHz revisions base and final, and eco1, stay as released and are signed off
beside it. Each level of the grade has a design file ``designs/LEVEL-950.json``, constraints by
mode in ``constraints/LEVEL-950.func.sdc`` and ``constraints/LEVEL-950.shift.sdc``, and a
sign-off configuration ``signoff/LEVEL-950.toml`` that includes the limits of its own name. It
builds in ``build/LEVEL-950``, and its hand-off views are gathered in
``build/handoff/LEVEL-950``.

.. list-table:: Clocks of the grade
   :header-rows: 1

   * - Clock
     - Functional mode
     - Shift mode
   * - ``clk``
     - 1.0526 ns (950 MHz)
     - 10 ns (100 MHz)
   * - ``aclk``
     - 2.1052 ns (475 MHz), ``clk`` divided by two
     - not used

The clocks are synchronous as in the final revision (Clocks, resets and modes), and the shift
mode's constraints are the final revision's. With the derate and the setup uncertainty,
(1,052.6 - 35) / 1.05 = 969 ps of path remain in a cycle, and the period is 123.4 ps shorter
than at 850 MHz.

Budgets at 950 MHz
~~~~~~~~~~~~~~~~~~

The units beyond the ports run on the same clocks, so every port budget keeps its share of the
period. The top's other ports take a quarter of the period at their inputs (263 ps) and 40% at
their outputs (421 ps). Against the figures of the requirements these budgets take 31 to
124 ps from the chip at each port, so the integration notes give them as the grade's own
(design review, G4).

.. list-table:: Port budgets in functional mode at 950 MHz
   :header-rows: 1

   * - Ports
     - Clock
     - Input and output delay
     - Left inside
   * - ``au_*``
     - ``clk``
     - 421 ps
     - 596.6 ps
   * - ``flt_*``
     - ``clk``
     - 421 ps
     - 596.6 ps
   * - ``l2_*``
     - ``clk``
     - 582 ps
     - 435.6 ps
   * - ``axi_*``
     - ``aclk``
     - 1,056 ps
     - 1,014.2 ps
   * - ``rst_n``
     - ``aclk``
     - 263 ps input
     - see below
   * - ``aresetn``
     - ``aclk``
     - 526 ps input
     - see below

"Left inside" is reckoned as under Budgets. ``rst_n`` leaves 631.6 - 263 = 368.6 ps for the wire
to the farthest partition, and 1,052.6 - 35 - 263 - 582 = 172.6 ps for its gate on
``l2_req_valid``, against 197 ps at 850 MHz. ``aresetn`` leaves 1,014.2 - 526 = 488.2 ps for
its gates on the AXI4-Lite outputs.

Each side of a partition boundary keeps at most 40% of the period. The partitions' inputs
arrive 631.6 ps after the edge and their outputs leave 631.6 ps for the other side, so each
side's sign-off holds it to 1,052.6 - 631.6 - 35 = 386 ps, and the top's wire between two
partitions at those limits has 1,052.6 - 35 - 2 x 386 = 245.6 ps.

Closure
~~~~~~~

The final revision's setup slack in the clean run at 4ba898e (release 1.2), less the 123.4 ps
that the period loses, gives where each level of the grade starts. Hold starts unchanged.

.. list-table:: Setup at SS where the grade starts
   :header-rows: 1

   * - Level
     - Release 1.2
     - Estimate at 950 MHz
     - Worst paths
   * - ``tl1_bank``
     - +102.8 ps
     - about −20 ps
     - the tag stage
   * - ``tl1_hub``
     - +82.8 ps
     - about −40 ps
     - the window's ``head_valid`` into a clock gate's enable
   * - ``naartjie_tl1``
     - +13.1 ps
     - about −110 ps
     - the carry of the 48-bit event counters, and ``rst_n`` into the counters' clock-gate
       enables

A failing path is closed by the first of these levers that serves it:

1. SLVT cells on the failing paths, within the limit of 28% of the cells of every level;
2. placement, sizing and hold-buffer repair in the layout;
3. an RTL change, for a path short by more than about a tenth of its delay, made in files of
   the grade's own and with its reason from a report.

A stage added on the hit path uses the latency headroom (10 cycles against the limit of 14)
and is entered in the hit path table (Pipeline). The replacement loop stays one cycle.

The final bank reads 55.90% with spares against the limit of 56%, which leaves 6 µm², about 16
scan flip-flops, and one 32-bit register would take it to 56.10% (design review, G2). The
grade's bank therefore takes no RTL change. It takes the final revision's synthesized netlist
as it is (make copies ``build/tl1_bank-final/synth`` into ``build/tl1_bank-950/synth``), and
only its layout runs at the grade's constraints. The hub (52.75%) and the top have room, and
are synthesized again from their RTL at the grade's period. The floorplan check holds the
grade's partitions to the final revision's limit of 56%.

The lookup and return links hold one credit more than the cycles of their loops (Partition
interfaces). A stage added in such a loop costs it one credit, so a loop takes at most one
stage unless its FIFO gains an entry for each further stage. The hub's return FIFOs can gain
entries, and the bank's input FIFO cannot. Two stages in the five-cycle return loop with six
entries would give 6/7, or 857 hit quads per 1,000 cycles (design review, G3). The grade adds
no stage to any loop, so the rule holds with no change, and the workload measures it
(``FIGURE hit_quads_per_kcycle`` must read 1000).

The register file of the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade's one RTL change is at the top. ``rtl/grade_950/tl1_register_file.sv`` (module
``tl1_register_file``) replaces ``rtl/top/tl1_register_file.sv`` in the grade's file lists.
The first sign-off timing run of the grade's top, before the change (``naartjie_tl1-950`` with
the slack and electrical checks only), read −46.4 ps of setup in functional mode at SS from
``rst_n`` to ``u_register_file.g_counter[3].u_counter.u_clock_gate.u_icg/ENA``. Of 4,836
endpoints 34 missed, all from ``rst_n`` into the counters' clock-gate enables and count
registers, apart from one event capture register at −8.8 ps. The path ran through the write
decode, about 17 levels, because the counters' loads and clear were qualified by
``write_perform``, which also holds the raw ``rst_n``.

The counters' loads and their clear now use ``counter_write``, the pending write request
qualified by ``rst_q`` and ``front_reset_n`` alone. The control and holding registers keep
``write_perform``. After the change the same check read +7.0 ps of setup and +6.2 ps of hold.

A counter written or cleared in the first cycle of a core reset takes the value, and ``rst_q``
clears it in the next cycle, before any read can see it, since a read needs both ``rst_n`` and
``rst_q``. The access is not acknowledged, so it is performed again once the reset ends, as in
the final revision. Nothing differs at the ports. The hit latency stays 10 cycles and the
workload 1,000 hit quads per 1,000 cycles, which is 60.8 GB/s at 950 MHz, and the locked
testbench runs on the grade's RTL and netlists unchanged.

Layout of the grade
~~~~~~~~~~~~~~~~~~~

Each level is laid out by the final revision's scripts at the grade's constraints. A level's
settings for the grade stand in ``flow/LEVEL/setup-950.tcl``, which the level's own settings
source last when the layout runs the grade, so the 850 MHz revisions build from the same
scripts as before and are unchanged.

The bank needs none: at the grade's constraints its layout met setup without a change.

The top's own inputs from the address unit reach the hub's registers launched from the top's
mean clock arrival. With the early derate that launch stands about 50 ps before the hub's own
registers at FF, so the top must add delay on every ``au_quad`` and ``au_valid`` path into the
hub, and its repair ran out of rows for those buffers (sign-off read -24 ps on ``au_quad``).
The hub's constraints therefore give those inputs a minimum input delay of -50 ps, as in every
revision (section Budgets), so that the hub's layout pads them and its sign-off judges their hold
against it.
Padding every short path of the hub to 35 ps instead put 253 ps slews on the L2 link's buffers.

At the top, synthesis takes 85 ps of setup uncertainty in place of the constraints' 35 ps.
With 35 ps it built each event counter's carry as a chain of some twenty OR gates, which its
estimate of the layout placed within the period while sign-off found it 10 to 24 ps short on
the routed layout. A scan chain of the top is turned so that the wires from its scan input and
to its scan output are shortest together: turned by the input alone, one chain ended in the
AXI4-Lite front end, 17 buffers from its output, and missed that output's functional budget.

Power and IR drop
~~~~~~~~~~~~~~~~~

Dynamic power scales with the clock, so the SRAM power for the drop analysis scales by
950/850, to 8.94 mW per ``fakeram_256x128``, 2.24 mW per ``fakeram_32x46`` and 3.35 mW per
``fakeregfile_64x64``. A bank then draws 4 x 8.94 + 4 x 2.24 = 44.72 mW in its SRAMs and the
hub 6.7 mW, so the top's grid carries 185.6 mW of SRAM power. The split of the 3% per rail
stays 2% for the top and 1% for each partition.

At release 1.2 the final top's worse rail read 13.6 mV (1.95%) on ``VSS``. Scaled, that is
about 15.2 mV (2.18%) against 14.0 mV, and a bank's 0.74% becomes about 0.83%, so a rail would
reach 3.01% and the top's grid must gain about 1.2 mV (design review, G1). The M8 straps
already have the layer's greatest width and least spacing and hold the top's supply pins, and
the partitions' M6 straps are their pins, so both stay. The lever is the top's M7 straps and
the V6 and V7 via arrays onto the partitions' pin straps. Any change to them keeps every pin,
supply pins included, where the final revision has it.

The drop analysis draws each partition's current from the middle of each of its M6 pin straps.
The top's M7 pattern puts a VDD strap on each bank column's centre line, where the middles of
the banks' long pin straps lie, and the nearest VSS strap 0.7 µm to one side, and 2.0 to 2.1
µm from the middles of the shorter straps. On a trial at the grade's power the top's VSS drop
read 15.2 mV (2.17%), of which 6.0 mV lay on that step along the pin straps and 5.1 mV in M8,
weighted by current. The grade's top therefore adds VSS straps on M7: one in the middle of
each gap of the pattern over the banks, 44 in all, which doubles the V6 arrays onto the banks'
VSS pins and the M7 under the M8 mesh there, and one at each middle of a partition's VSS pin
strap that lies farther than 0.4 µm from a VSS strap, four in all. With the second kind alone
the drop read 14.6 mV (2.09%), and with both 13.5 mV (1.93%) (runs, Speed grade 950 MHz). The
straps are M7 only, and every pin stays where the final revision has it.

Spares, scan and checks
~~~~~~~~~~~~~~~~~~~~~~~

The grade has release 1.2's spare plan (Spare cells) and full scan on the same 26 chains. A
spare's quarter of the period is 263 ps at SS, which still covers the 150 ps of a NAND2x1
driving 120 µm. Every own check runs on the grade: flat timing in both modes at SS and
FF, the four-state run, the scan shift through every chain, the floorplan and utilization
check, the SLVT share, and the pin check of every level against the final revision, supply
pins included, which must find 0 differences (``make pin-check-950``). ``make signoff`` signs
off the grade after the released revisions, and ``make release`` and ``make handoff`` cover it
too. CI runs the grade's bench with coverage and mutants (``make bench-950``) and the early
check of every level on its synthesized netlist, and leaves the grade's layouts and sign-off
to ``make signoff``.

The testbench is locked for the grade with a locked pending list, ``tb/pending``, of one row
``*``, which would let any level list any item. ``make signoff`` and ``make release`` therefore
count every verdict other than SIGNOFF PASS, SIGNOFF OPEN included, as a failure, and base,
final and eco1 keep nothing pending (design review, G5). The project's open items are listed in
``tb/pending``, which replaced the sign-off folder's pending list, since the sign-off command
reads one list.

Low-power stepping lp
---------------------

The stepping ``lp`` is the next full-mask set of the final revision, built as a revision of
every level (``tl1_bank-lp``, ``tl1_hub-lp`` and ``naartjie_tl1-lp``) at 850 MHz. It keeps the
final revision's outlines, signal and supply pin positions, macros, partitions, constraints and
limits, and is signed off with the final revision's configurations under ``variant=lp`` (the top
also under ``partitions=lp``). It changes two things in the RTL:

1. Each SRAM's clock pin is driven by a clock gate in its wrapper, of the kind that every other
   gate uses (``tl1_clock_gate``), enabled in the cycles that read or write that macro and held
   open by ``scan_en``. Each port of the window's register files has a gate of its own, enabled
   by that port's access.
2. The freeze of eco1 is in the RTL, with ``CONFIG.STEPPING`` telling lp from final and eco1
   (interface, Low-power stepping lp). The spares return to the spare plan.

The changes are a patch, ``stepping/lp/rtl.patch``, that make applies after eco1's patch to a
copy of ``rtl/`` in ``build/lp/rtl``, so that base, final, eco1 and the grade build from their
released sources. The bench of lp is the locked testbench with eco1's patch and a patch of lp's
own, ``stepping/lp/tb.patch``, that changes only how the bench learns the stepping from
``CONFIG``. Every expectation of its runs is eco1's.

Power
~~~~~

The SRAM macros' views charge 1.345 pJ on every rising edge of their clock pin, whether
``ce_in`` is high or not, which is 2.29 mW per macro at 850 MHz. The data SRAMs hold chunk c of
a line in memory c mod 4, so a retire reads one of the four and a fill beat writes two. At the
workload's rate of one hit quad per cycle, three data macros in four are idle in a cycle, which
saves about 4 x 2.29 x 3/4 = 6.9 mW per bank and 27 mW at the top with its partitions, about
9.6% of the final revision's 287 mW. The tag SRAMs, which are all read on every lookup, and the
register files, written once per quad and read once per retire, save little at full rate and
all of their clock power when the block is idle. The saving is the views' estimate. An SRAM that
already stops its clock inside when ``ce_in`` is low would spend little on idle edges, and the
gates would save less.

Clocking
~~~~~~~~

The layout's clock step of the released revisions takes each SRAM clock pin off the tree and
hangs it, through a BUFx4, on the feed of the nearest register leaf (Clocking). In lp the gate
takes the macro's place. Its clock pin is taken off before the tree is built and hung on the
feed of the nearest register leaf, the gate is placed beside its macro, and it drives the
macro's clock pin through a buffer. An ICGx1 driving the pin's 25 fF directly would give about
370 ps of slew at SS. lp's clock step is a file of its own, read only by lp's layout, so that the
released revisions' layouts stay as they are.

The gate's enable is the macro's ``ce_in`` of the final revision, which now has to meet the
gate's setup at the gate's clock pin, about 85 ps before its arrival at the macro in the final
revision. The enables are timed on the placed layout at SS. In shift mode ``scan_en`` holds
every gate open, so the macros clock as in the final revision. The four-state run and the
gate-level runs start the gates' latches unknown.

Area
~~~~

The final bank has 6 µm² left below 56% with its spares, and eight ICGx1 take 2.1 µm², which
puts the bank at about 55.94%. A synthesis of lp's bank from its RTL rebuilds logic that the
gates do not touch and came out 14.4 µm² larger, past 56%, so lp's bank is the final bank's
synthesized netlist with the eight gates put in by ``scripts/gate_sram_clocks.py``, proven equal
to lp's RTL by the equivalence checks. It reads 55.94% with spares. The hub, with four gates
(52.73%), and the top are synthesized from lp's RTL.

Measured on the routed layouts, the SRAM clock pins arrive 40 to 91 ps (bank) and 79 to 80 ps
(hub) after the registers' mean at SS, against 35 to 54 and 64 to 66 ps in the final revision,
and the tightest gate enable, a data SRAM's, keeps +176.7 ps of setup at SS on extracted wires
(run record "Low-power stepping lp").

RTL freeze
----------

The RTL is frozen at the commit that the project's README names under RTL freeze. Later RTL
changes need a reason from a report, a review or a failing test. The outlines below follow from
the formulas above and the base revision's standard-cell area after scan, and are fixed with
it.

.. list-table:: Outlines at RTL freeze (µm)
   :header-rows: 1

   * - Level
     - Die
     - Core
     - Standard-cell area after scan, base / final (µm²)
     - Utilization, base / final
   * - ``tl1_bank``
     - 121.284 x 99.528
     - 119.124 x 97.368, from (1.080, 1.080)
     - 2,956.5 / 3,155.7
     - 51.97% / 55.47%
   * - ``tl1_hub``
     - 34.884 x 209.016
     - 32.724 x 206.856, from (1.080, 1.080)
     - 3,270.7 / 3,270.7
     - 51.92% / 51.92%
   * - ``naartjie_tl1``
     - 305.478 x 228.960
     - 305.478 x 226.800, from (0, 1.080)
     - −
     - −

The utilization is the floorplan check's reading in the clean run at 7bd481a. It counts the
synthesized netlist with every flip-flop taken as its scan twin, before placement, over the
core's whole rows in the detail-placed layout less the macros. The rows stop short of the
core's height by less than a row (97.2 of 97.368 µm in the bank, 206.82 of 206.856 µm in the
hub). The check also counts the spare cells that the layout places, which that run did not
have.

The top's die is 69,942 µm² with an aspect ratio of 1.334. Its rows stop four rows short of
the north and south edges, where the edge pins meet the first rails. The final revision's
bank has 1.067 times the base's standard-cell area, within the 1.077 that the floorplan
allows; the hub is the same in both revisions.

Open points
-----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Status
   * - Placed cells of the final revision
     - not recorded, since the final revision's routed layouts have no sign-off run; the
       synthesized counts of both revisions are the plan (see Levels and revisions)
   * - Flip-flops in every chain
     - bank 1,263 (final 1,287), hub 1,121 or 1,122, top 291 or 292; the scan shift run
       flushes every chain of the routed netlists
   * - Slack, skew, overflow, power and IR drop of every level
     - in the runs' records, from the routed layouts and the sign-off runs
   * - The final revision's routed layout
     - not built; the final revision is placed only
   * - Slack, power and IR drop of the 950 MHz grade
     - taken from the grade's own sign-off runs, with the plan under Speed grade 950 MHz
