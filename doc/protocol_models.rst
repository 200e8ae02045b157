Naartjie-TL1 protocol models
============================

The cache keeps its lines coherent with the L2 and returns quads in order through a small
protocol: lookups, miss requests and returns travel on credits, fill beats arrive in any
order, and a line stays locked until the data stage has passed every quad that uses it. Two
Murphi models check that protocol at the smallest size at which requests collide. The link
model (``model/protocol.m``) holds the messages between hub, bank, data stage and L2. The
pipeline model (``model/pipeline.m``) holds one bank cycle by cycle, with every register and
table that the replacement loop reads and writes. Both are checked by rumur, an explicit-state
model checker, in the base and the final revision.

Each model also carries broken variants, selected by its constants ``FAULT`` and
``HOLD_DEPTH``. Each variant must fail with its own error, which shows that the checks can
fail, and each counterexample is a directed test that the testbench carries.

Running the models
------------------

The models run outside CI. They need the ``rumur`` package, and build under
``build/model``.

.. list-table::
   :header-rows: 1

   * - Command
     - Runs
   * - ``make -C model``
     - ``protocol-base``, ``protocol-final``, ``pipeline-base`` and ``pipeline-final``
   * - ``make -C model faults``
     - every broken variant, each of which must fail with its own error
   * - ``make -C model NAME``
     - one of the above

The Makefile writes each variant as a copy of its model with some constants replaced,
generates the checker with ``rumur --threads 4``, compiles it with ``cc -O2 -mcx16`` and
``-lpthread``, and runs it for at most 300 seconds. A model passes only when the checker ends
in time with ``No error found``. A broken variant passes only when the checker ends with exit
status 1 and with the error that the Makefile names for it. The checker's full log, with the
counterexample as a list of complete states, is left beside the binary.

Link model
----------

The link model is asynchronous. Each rule is one unit's action on one message, and rules
fire in any order. It holds:

- the split, which accepts quads of up to two lookups into the window and issues their
  lookups on lookup credits;
- the bank, whose replacement loop is one atomic step (tag compare, hit, sector miss, miss
  or wait, LRU update, lock and sequence number), with its retire queue, miss queue and data
  read stage;
- the request path: bank to request buffer on request credits, request buffer to L2 on L2
  credits, and the L2's buffer, which returns a credit when it takes a request;
- the L2, which answers every request with one beat for each sector in its mask, in any
  order, at any time, interleaved with the beats of other requests;
- returns on return credits, and the data stage, which moves returns into the head quad's
  slots and retires quads in order;
- the head broadcast through its two register stages, and the lock clear that compares
  the bank's copy of the head with every locked line's number;
- invalidate-all, which waits until the hub is idle and then clears the bank's lines, after
  which the L2 may change its data.

A message that arrives where the receiver does not expect it stops the run: a fill beat for
a line that did not ask for it or already has that sector, a return for a slot that was not
issued or for a quad that is not the head, a credit beyond the sender's count, an entry into
a full buffer, or an invalidate while the bank still holds work.

.. list-table:: Link model size
   :header-rows: 1

   * - Item
     - Model
     - Design
   * - Banks, sets, ways
     - 1, 1, 2
     - 4, 32, 4
   * - Lines that map to the set
     - 3
     - any
   * - Sectors per line
     - 2
     - 4
   * - Lookups per quad
     - 0 to 2
     - 0 to 4
   * - Window, sequence number
     - 4 quads, 3 bits, lock cleared at distance 1 to 4
     - 64 quads, 7 bits, 1 to 64
   * - Quads in flight
     - 3 (base), 2 (final)
     - 64
   * - Lookup credits, retire queue, miss queue
     - 2, 2, 2
     - 5, 32, 32
   * - Request credits, L2 credits, return credits
     - 1, 2, 2
     - 2, 16, 6
   * - Head broadcast
     - 2 stages
     - 2 stages

Each retired slot is checked against the L2's data for its line and sector, as it stood when
the line was fetched. The data of a line is modelled as its tag, sector and an L2 generation
that changes at every invalidation. The other checks are:

- no set holds one tag in two valid ways;
- no way with an outstanding request is allocated, no line is unlocked while a request for
  it is outstanding, and no fill beat lands in a line other than the one that asked for it;
- at most one request is outstanding for a fill id and sector;
- returns arrive in lookup order, and quads retire in order;
- every LRU stack is a permutation;
- the head quad can always progress: in every state with a quad in the window some rule
  other than the address unit's and the register write is enabled. Those rules cannot run
  for ever without retiring a quad, since each one moves a lookup, request, beat, return or
  head number one step on, so every run of them ends with the window empty.

Covers check that the run reaches a sector miss (final), a lookup waiting for an unlocked
way, a lookup waiting for the head broadcast, the link waiting for an L2 credit, a lock
cleared by the head, and an invalidation of a valid line.

The link model leaves out the pipeline stages inside the bank (the pipeline model has them),
more than one bank and set, the split's spread of a quad over banks, filter back-pressure,
resets, AXI4-Lite and the counters. Lookup, request and return credits go back to their
sender in the step that frees them, because a credit that comes back later only holds the
sender back. The L2's credits are held until the L2 takes the request.

Pipeline model
--------------

The pipeline model is synchronous. Each rule is one clock edge of the bank and of the
registers around it, and its parameters are the inputs of that cycle: a new quad at the
split and its lookup count, a lookup sent to the bank, a fill beat from the L2, and a
request credit returned by the link. It holds, register by register as the specification
gives them:

- the lookup input register and input FIFO, flow-through when empty, and the lookup credit
  pulse, registered on both sides and spent in the cycle in which it reaches the hub;
- the tag SRAM, one port, with the tag read in B1 issued only when a lookup is available,
  no tag write takes the SRAM and R and H hold at most one lookup between them;
- stage R with the read tags, stage H of two entries, and the B2 register, which takes from
  H before R;
- the tag correction: every copy of a lookup's tags, in R, in H or in the B2 register, takes
  the tag written in B3 in that cycle, and the compare in B2 takes it as well;
- B2, with hit, sector miss, miss, wait for a way and wait for a queue entry (counting the
  entry in B3), and the line state (valid, lock, sequence number, sector bits) and LRU stacks;
- B3, which writes the tag and pushes the retire and miss entries;
- the lock clear against the bank's head register, in which a B2 write to the same line wins;
- the retire queue and the data read stage, which waits for data, for a return credit and
  for a fill write to the same data SRAM;
- the miss queue, the request register and its credits;
- the fill input register and the fill write one cycle later;
- the return register, the hub's return FIFO, the return credit pulse, and the data stage,
  which takes a return whenever the head quad waits on the bank;
- the head register of the data stage, the hub's broadcast register and the bank's head
  register.

The tag SRAM comes out of reset holding some tag in every word. A read in a write cycle
gives an unknown word, as the SRAM models for simulation do, and the checker stops on any
use of an unknown value. The data SRAM holds, for each way and sector, the tag of the line
whose beat was written there, and every data read is checked against the lookup's line.

.. list-table:: Pipeline model size
   :header-rows: 1

   * - Item
     - Model
     - Design
   * - Sets, ways, lines that map to the set, sectors
     - 1, 2, 3, 2
     - 32, 4, any, 4
   * - Lookups per quad, quads in flight
     - 0 to 2, 2
     - 0 to 4, 64
   * - Window, sequence number
     - 4 quads, 3 bits
     - 64 quads, 7 bits
   * - Input FIFO and lookup credits, hold entries
     - 2, 2
     - 5, 2
   * - Retire queue, miss queue
     - 2, 2
     - 32, 32
   * - Request credits, return credits
     - 1, 2
     - 2, 6

A quad with no lookup stands for a quad whose lookups all go to other banks. The checks are
those of the link model, less the invalidation, together with the SRAM rules above, no
overflow of the input FIFO, H, the retire queue, the miss queue or the return FIFO, and no
credit beyond its count. A state from which every transition leads back to the same state is
reported as a deadlock. Every input of the environment uses up a bounded resource (window
room, credits, outstanding beats), so a head quad that can never retire ends in such a state.

Covers check that the run reaches a tag write that holds off a read, a lookup in R, in H and
waiting in B2 that takes a tag written in B3, a full H, a miss waiting for an unlocked way, a
lookup waiting for a queue entry, a reused way, a fill write that holds off the data read, a
data read waiting for a return credit, a cleared lock, and in the final revision a sector
miss and a second lookup of an absent sector that the entry in B3 holds back.

The pipeline model leaves out invalidation, more than one set, filter back-pressure, the
counters and resets. The L2 answers a request at any time from the cycle after the bank sent
it, and returns its request credit at any time, which covers the hub's request buffer and
link. A lookup reaches the bank's input register one cycle after the split, where the design
takes two; the shorter path is the harder case for the lock compare, which passes with it.

Results
-------

Runs of ``make -C model`` on 4 threads of the development machine, about six minutes in all:

.. list-table::
   :header-rows: 1

   * - Model
     - Result
     - States
     - Rules fired
     - Time
     - Memory
   * - ``protocol-base``
     - no error
     - 35,121,792
     - 154,483,656
     - 180 s
     - 2.7 GB
   * - ``protocol-final``
     - no error
     - 7,746,336
     - 29,404,592
     - 35 s
     - 0.6 GB
   * - ``pipeline-base``
     - no error
     - 1,570,018
     - 7,540,600
     - 36 s
     - 0.1 GB
   * - ``pipeline-final``
     - no error
     - 4,427,926
     - 18,071,800
     - 90 s
     - 0.4 GB

Every cover was reached in every run. Larger sizes did not finish within the limit of 300 s
and were cut down to the sizes above. After 300 s on 4 threads, with the three runs side by
side, the link model in the final revision with three quads in flight had explored more than
52 million states, the pipeline model in the base revision with three quads in flight more
than 16 million, and the pipeline model with two sets more than 9 million, each with states
still waiting.

What the models found
---------------------

The models as given by the specification pass in both revisions. They also showed:

- H needs two entries. With one entry, a lookup whose read is issued in the cycle in which B2
  starts to wait finds H taken by the lookup ahead of it, and has nowhere to go (variant
  ``pipeline-fault-hold``). The specification's H has two entries and its read rule keeps R
  and H to one lookup between them. Two entries with a read issued only while H is empty
  would also do. Keeping one entry would need the read enable to wait on B2's outcome in the
  same cycle, which puts the tag SRAM's enable at the end of the one-cycle loop.
- A lookup must not reach the lock compare before the bank's head register holds the head
  that was current when its quad was split. If it does, a line can be unlocked at distance 1
  to 64 while the quad that locked it is still in the window, and its way can be reused with
  a fill in flight (variant ``protocol-fault-head``). The specification's margin of three
  cycles between the two paths is the rule to keep when a repeater register is added.
- A final-revision tag miss that asks for the whole line breaks the sector search as well as
  reuse: the next lookup of another sector of the line finds no retire entry on that sector
  and asks for it again, so two requests are outstanding for one fill id and sector
  (variants ``protocol-fault-o3`` and ``pipeline-fault-o3``).
- The review's cases O1, O2, O3 and L3, the second review's case 1 and the aliasing of a
  sequence number compared only in the loop each give a counterexample when their fix is
  removed, and pass with it.

Choices made in the models
--------------------------

- Sequence numbers are kept relative to the bank's copy of the head, which is therefore
  always 0, and every number is moved down by one when that copy advances. States that
  differ only by a rotation of the numbers are merged, which divided the link model's states
  by 8, and every comparison keeps its 3-bit wraparound.
- Quads in flight are limited to fewer than the window holds, while the lock compare keeps the
  window's range, 1 to 4. The split's window-room check is still modelled.
- In the link model a lookup carries the number of head advances that the bank had not yet
  seen when it was issued, and reaches the loop only when the bank has seen them. This stands
  for the design's lookup path, which is longer than the head broadcast. The lock compare runs
  on every head the bank sees, and again on any lock set at a number that has already passed,
  as the design's compare does in every cycle.
- Line tags are symmetric, so the checker merges states that differ by a renaming of lines.
- Fields of empty entries are left undefined, and a line's sequence number is undefined
  while the line is unlocked, since the loop reads only the lock bit.
- The L2's data is modelled by the identity of the line and sector and, in the link model, by
  a generation that changes at each invalidation, so a stale line after an invalidation is a
  data error.
- A reused way's data is undefined until its beats arrive, so any read of it before then stops
  the run.

Broken variants and directed tests
----------------------------------

A broken variant is checked on one thread, so that its counterexample is the same in every
run. The checker searches breadth first, so each is a shortest one.

.. list-table::
   :header-rows: 1

   * - Variant
     - Broken rule
     - Error
     - States
   * - ``protocol-fault-o3``
     - final: a tag miss asks for the whole line
     - second request for one fill id and sector
     - 329
   * - ``protocol-fault-head``
     - a lookup reaches the loop before the bank has seen earlier head advances
     - line unlocked while a request for it is outstanding
     - 22,933
   * - ``pipeline-fault-o1``
     - the tag read is issued in a tag write cycle
     - read of an unknown tag in the B2 compare
     - 9,784
   * - ``pipeline-fault-o2``
     - a lookup waiting in the B2 register does not take the tag written in B3
     - return data is not the line's data
     - 1,197,994
   * - ``pipeline-fault-o3``
     - final: a tag miss asks for the whole line
     - second request for one fill id and sector
     - 1,498
   * - ``pipeline-fault-l3``
     - the LRU stacks reset to zeros
     - deadlock
     - 320,024
   * - ``pipeline-fault-alias``
     - no lock bits: the loop compares the head with each line's number
     - deadlock
     - 1,886,450
   * - ``pipeline-fault-search``
     - final: the sector search leaves out the entry in B3
     - second request for one fill id and sector
     - 1,488
   * - ``pipeline-fault-hold``
     - H has one entry
     - hold register overflow
     - 1,067,565

The tests below give each counterexample as the bank saw it. Lines X, Y and Z map to one set
of one bank, edge n is the n-th clock edge after reset, and "at edge n" names the register
that edge loads. Each test then gives the form that the testbench runs at full size. Every
test runs in both revisions unless it names one, and is checked by the scoreboard and the
bank's assertions.

**Tag read in a write cycle (O1).** Quad 0 is {X}. X is in the input register at edge 1 and
in B2 at edge 3, misses, and B3 holds its allocation at edge 4. Quad 1 is {X}, in the input
register at edge 4, so its read falls in the cycle of the tag write. It must be issued one
cycle later. At full size: after reset, a missing lookup followed at the bank's input one,
two and three cycles later by lookups of the same line and of a line with the same tag in
another set, with every fill held for 20 cycles.

**Waiting lookup loses its correction (O2).** Both tag words of the set hold X's tag from
reset, with both ways invalid. Quad 0 is {Z}, which misses and takes way 0 (B3 at edge 4).
Quad 1 is {Y, X}, in the input register at edges 5 and 6. Y misses in B2 and B3 allocates
way 1 to Y at edge 8. X reaches R at edge 7 with way 1 still reading X's tag, and enters the
B2 register at edge 8. Its compare takes Y's tag from B3, so X misses, and it waits because
both ways are locked and the retire queue is full. Z's beats are in the fill register at
edges 9 and 10, Y's at 12 and 13. A copy that did not take Y's tag still reads X in way 1,
so X hits way 1 at edge 13 and returns Y's data. At full size: load X into a way and let it
become the least recently used, lock the set's other three ways with a quad of three other
lines whose fills are held for 20 cycles or more, then send a quad {Y, X} in which Y evicts
X. X must miss and wait for an unlocked way, and then fetch X.

**Whole-line request in the final revision (O3).** Final revision. Quad 0 is {X sector 0}
and quad 1 is {X sector 1}, in the input register at edges 1 and 2. The first misses and
asks for X. The second finds X's tag and no retire entry on sector 1, and asks for sector 1
again. At full size: lookups of two to four different sectors of one missing line, in one
quad and spread over consecutive quads, with the L2 model returning each sector late, out of
order and interleaved with other ids. The L2 model flags a second request for an id and
sector that is still outstanding.

**Second lookup of an absent sector (second review, case 1).** Final revision. Quads 0 and 1
are each {X sector 0}, in the input register at edges 1 and 2. The first misses and its
allocation is in B3 at edge 4 while the second is in B2. The second must see the entry in
B3, count as a hit and send no request. At full size: two lookups of one absent sector, of a
present line and of a missing line, with the second one, two and three cycles behind the
first.

**LRU stacks after reset (L3).** Quad 0 is {X, Y}, with X in the input register at edge 1
and Y at edge 12, and X's beats at edges 8 and 9. X takes way 0. Y must take way 1, the next
in the reset order, and quad 0 must retire. At full size: a quad with four distinct lines of
one set in the first cycle after reset, in every bank, and the stacks' values in the
four-state run.

**Line left unreferenced (aliasing).** Quads 0 and 1 are {X} and {Y}, in the input register
at edges 1 and 3. X and Y take both ways, their beats arrive at edges 9 to 12, and both quads
retire. Quads 2 to 5 have no lookup in the bank. Quad 6 is {Z}, in the input register at
edge 20. With a number compared only in the loop, X and Y look locked five and six quads
after their last use, one and two more than the window, and Z waits for ever. With lock bits,
Z takes the least recently used way. At full size: a quad with four lines of one set, then n
quads with no lookup in that set, then a quad with a fifth line of the set, for every n from
64 to 130.

**H of one entry.** Quad 0 is {X, Y} (edges 1 and 3), and X and Y lock both ways. Quad 1 is
{Z, X}, with Z in the input register at edge 14 and in B2 at edge 16, where it waits for an
unlocked way. The X of quad 1 (edge 16) reaches R at edge 17, and the X of quad 2 (edge 17)
reaches R at edge 18, when the first moves to H. At edge 19 the second must move to H's
second entry. At full size: a lookup that waits in B2 for an unlocked way, followed by
lookups in each of the next four cycles, with the wait held for 20 cycles.

**Lookup overtaking the head (link model).** Quads 0 to 3 have no lookup. Quads 0 and 1
retire, and the bank has not yet seen either advance. Quad 4 is {X}, four numbers ahead of
the bank's head copy. If its lookup reaches the loop first, X's lock lies at distance 4 and
is cleared at once, while its request is outstanding. At full size: fill the window with
quads that have no lookup in bank 0 and retire one per cycle, then a quad that misses in
bank 0 while the window is full, with its fill held for 20 cycles. The line's way must stay
locked until the data arrives. The test must be run again whenever a register is added to
the head broadcast or the lookup path.

**Whole-line request (link model).** Final revision. Quad 0 is {X sector 0, X sector 1}.
The first lookup misses and asks for the whole line. The second finds X's tag without
sector 1 and no retire entry on it, and asks for sector 1 again. This is the O3 test above.
