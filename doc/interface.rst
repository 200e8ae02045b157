Naartjie-TL1 interface
======================

Naartjie-TL1 is the texture L1 cache of one texture processor. It takes quads from the
address unit, looks up as many as four 128-byte lines for each, fetches missing lines or
sectors from the L2, and returns 512 bits per quad to the filter in the order in which the
quads arrived. Configuration, status and event counters are reached over AXI4-Lite. This
document gives what is seen at the ports and in the registers. The design behind it is in
the Naartjie-TL1 specification.

All ports are synchronous to ``clk`` except the AXI4-Lite ports, which are synchronous to
``aclk``. Outputs are driven from registers, gated only with the resets where this document
says so. Bus bit 0 is the least significant. A transfer on a valid/ready port takes place at
each rising ``clk`` edge at which both are high.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 850 MHz (1.176 ns). In shift mode, 100 MHz.
   * - ``aclk``
     - in
     - AXI4-Lite clock, 425 MHz, divided from ``clk`` outside the block. Every rising
       ``aclk`` edge coincides with a rising ``clk`` edge.
   * - ``rst_n``
     - in
     - Core reset, active low, synchronous to ``clk``.
   * - ``aresetn``
     - in
     - AXI4-Lite reset, active low, synchronous to ``aclk``.

``rst_n`` is asserted and released only at ``clk`` edges that coincide with rising ``aclk``
edges, and is held low for at least two ``aclk`` cycles (four ``clk`` cycles). ``aresetn``
is held low for at least two ``aclk`` cycles. The two resets are independent and may
overlap in any way.

The core reset covers the core together with its partners on the address-unit, filter and
L2 ports, which are reset with it. It clears every quad, lookup, request and fill in the
cache, invalidates every line, restores the L2 request credits and returns every register
and counter to its reset value. It does not reset the AXI4-Lite front end.

The AXI4-Lite reset covers only the AXI4-Lite front end. Accesses held in the front end and
responses not yet taken are dropped. The cache and its registers are not affected. A write
whose AW and W transfers both completed before the reset has taken effect, unless the core
was in reset at the time and the write was still waiting for it, in which case it is
dropped with the front end's other state.

While ``rst_n`` is low, ``au_ready``, ``flt_valid``, ``l2_req_valid``, ``axi_awready``,
``axi_wready`` and ``axi_arready`` are low, and ``l2_fill_valid`` and ``l2_req_credit`` are
ignored. While ``aresetn`` is low, every AXI4-Lite ready and valid output is low. An access
that the front end accepted before a core reset waits in the front end and is performed on
the reset values after the core reset ends. Its response follows then. A response that was
already waiting before the core reset can be taken during it.

After ``rst_n`` rises, ``au_ready`` rises within four ``clk`` cycles if the cache is
enabled and no write of ``CTRL.INVALIDATE`` waits in the front end, and the first quad can
be presented in the first cycle after the release.
After ``aresetn`` rises (with ``rst_n`` high), ``axi_awready``, ``axi_wready`` and
``axi_arready`` rise within two ``aclk`` cycles.

Address unit
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``au_valid``
     - in
     - A quad is presented.
   * - ``au_ready``
     - out
     - The cache accepts a quad at this edge.
   * - ``au_quad[191:0]``
     - in
     - The quad: four slots and a tag.

Once ``au_valid`` is high it stays high, with ``au_quad`` unchanged, until the quad is
accepted. ``au_ready`` does not depend on ``au_valid`` in the same cycle.

.. list-table:: Quad format
   :header-rows: 1

   * - Bits
     - Field
   * - ``[45n+44]``
     - Slot n valid (n = 0 to 3)
   * - ``[45n+43:45n+3]``
     - Slot n line address, bits 47 to 7 of the byte address
   * - ``[45n+2:45n]``
     - Slot n chunk, the 16-byte chunk of the line
   * - ``[191:180]``
     - Quad tag, returned with the quad on ``flt_tag``

Any combination of valid slots is allowed, including none, and slots may name the same line
and chunk. Each valid slot is one lookup. A line's bank is line address bits 1 to 0, its set
is bits 6 to 2, and its tag is bits 40 to 7.

``au_ready`` is low while the cache is disabled (``CTRL.ENABLE`` 0), while an invalidation
is pending or running, while the window of 64 quads is full and two more quads wait in the
cache's input, and while the cache is otherwise unable to take a quad.

Filter
------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``flt_valid``
     - out
     - A quad's data is presented.
   * - ``flt_ready``
     - in
     - The filter takes the data at this edge.
   * - ``flt_data[511:0]``
     - out
     - Slot n's chunk in bits ``[128n+127:128n]``; zero for a slot that is not valid.
   * - ``flt_tag[11:0]``
     - out
     - The quad's tag.

Quads are returned in the order in which they were accepted, one transfer each. Once
``flt_valid`` is high it stays high, with ``flt_data`` and ``flt_tag`` unchanged, until the
transfer. Byte k of a chunk is in bits ``[8k+7:8k]`` of its slot's field, and chunk c of a
line holds bytes 16c to 16c+15 of the line.

The data of a valid slot is the content of its chunk in the L2 as last fetched by the cache.
The L2's content may change only while the cache holds no line of it, which is after an
invalidation or a core reset and before the line is fetched again.

With ``flt_ready`` held high, the cache returns one quad per cycle when the valid slots of
consecutive quads hit lines in distinct banks. A quad with k valid slots in one bank takes
at least k cycles. A quad whose slots all hit, presented to an idle cache, is returned with
``flt_valid`` high at most 14 ``clk`` edges after the edge at which it was accepted. A quad
with no valid slot makes no lookup and may be returned sooner.

L2 link
-------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``l2_req_valid``
     - out
     - A miss request is sent in this cycle.
   * - ``l2_req_data[63:0]``
     - out
     - The request.
   * - ``l2_req_credit``
     - in
     - The L2 returns one request credit.
   * - ``l2_fill_valid``
     - in
     - A fill beat arrives. It is never refused.
   * - ``l2_fill_id[8:0]``
     - in
     - The fill id of the request that the beat answers.
   * - ``l2_fill_sector[1:0]``
     - in
     - The 32-byte sector of the line that the beat carries.
   * - ``l2_fill_data[255:0]``
     - in
     - Byte j of the sector in bits ``[8j+7:8j]``.

.. list-table:: Request format
   :header-rows: 1

   * - Bits
     - Field
   * - ``[40:0]``
     - Line address
   * - ``[44:41]``
     - Sector mask, bit k for sector k (bytes 32k to 32k+31 of the line)
   * - ``[53:45]``
     - Fill id: bank in ``[53:52]``, set in ``[51:47]``, way in ``[46:45]``
   * - ``[63:54]``
     - Zero

The cache holds 16 request credits after a core reset, sends a request only while it holds
a credit, and spends one on each request. The L2 returns each credit with a one-cycle pulse
on ``l2_req_credit`` once it has taken the request from its buffer, at most one a cycle.

The L2 answers each request with one beat for each sector in its mask, carrying the
request's fill id and the beat's sector, at least one cycle after the request. Beats may
come in any order, with any delay, and interleaved with beats of other requests. At most
one beat arrives in a cycle.

In the base revision every request asks for the whole line (mask ``1111``). In the final
revision every request asks for exactly one sector, the one that holds the lookup's chunk
(chunk div 2). The cache never has two requests outstanding for the same fill id and
sector, so a beat is never ambiguous. A request is outstanding from its transfer until its
last beat has arrived.

AXI4-Lite
---------

The port is an AXI4-Lite subordinate with a 12-bit address and 32-bit data, on ``aclk``.
``AWPROT`` and ``ARPROT`` are not present. Accesses are to whole 32-bit registers at
addresses that are multiples of four, and ``axi_wstrb`` enables the bytes of a write.
A write takes effect once both its AW and W transfers have completed, in either order.
The front end takes one write and one read at a time. It takes the next AW and W after the
B transfer of the write before, and the next AR after the R transfer of the read before. A
read performed in the same cycle as a write returns the values from before the write,
whatever registers the write changes.
``axi_bresp`` and ``axi_rresp`` are ``OKAY`` (``00``) for the addresses in the register
table and ``SLVERR`` (``10``) for any other, whose reads return zero and whose writes have
no effect.

No AW, W or AR transfer completes in an ``aclk`` cycle in which ``rst_n`` or ``aresetn`` is
low.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - ``0x000``
     - ``CTRL``
     - read-write
     - ``0x1``
     - Bit 0 ``ENABLE``: quads are accepted. Bit 1 ``INVALIDATE``: writing 1 starts an
       invalidation, and the bit reads 1 until it is complete. Writing 0 has no effect.
       Bit 2 ``CLEAR``: writing 1 clears every counter; it reads 0. Writes to the other bits
       have no effect (bit 3 is ``FREEZE`` in eco1 and lp).
   * - ``0x004``
     - ``STATUS``
     - read-only
     - ``0x100``
     - Bits 7 to 0 ``IN_FLIGHT``: quads accepted and not yet returned. Bit 8 ``IDLE``: no
       quad is in flight, no request is waiting or outstanding and no invalidation is
       running. Each field shows the state at one of the four ``clk`` edges before the
       read is performed, not always the same edge for both.
   * - ``0x008``
     - ``CONFIG``
     - read-only
     - see text
     - Bits 5 to 0: the miss-queue depth of each bank. Bits 12 to 8: the L2 request
       credits after reset. Bit 16 ``SECTORED``: 1 in the final revision. Bits 23 to 20
       ``METAL_REVISION``: 0 in the base and final revisions, 1 in eco1. Bits 27 to 24
       ``STEPPING``: 1 in the low-power stepping lp, 0 in every other revision.
   * - ``0x100 + 8k``
     - ``COUNTk_LO``
     - read-write
     - 0
     - Counter k, bits 31 to 0. A read also copies bits 47 to 32 of the counter into the
       read holding register. A write loads the counter with the write holding register in
       bits 47 to 32 and the written data in bits 31 to 0.
   * - ``0x104 + 8k``
     - ``COUNTk_HI``
     - read-write
     - 0
     - A read returns the read holding register in bits 15 to 0. A write stores bits 15 to
       0 in the write holding register.

Bits that the table does not name read 0. An access is performed in the ``clk`` cycle that
follows the edge at which its AR transfer, or the later of its AW and W transfers,
completes, with neither reset active.

A counter is read without tearing by reading ``COUNTk_LO`` and then ``COUNTk_HI``. The
holding registers are shared by all counters and are cleared by the core reset. A write of
``COUNTk_LO`` loads all 48 bits of the counter at once; a write of ``CTRL.CLEAR`` clears
every counter at once. Byte enables apply to the written register's bytes. A write of
``COUNTk_LO`` takes its disabled bytes as zero, and a write of ``COUNTk_HI`` leaves the
disabled bytes of the write holding register unchanged.

.. list-table:: Counters (48 bits each, wrapping)
   :header-rows: 1

   * - k
     - Name
     - Counts
   * - 0
     - ``QUADS``
     - Quads accepted on the address-unit port
   * - 1
     - ``LOOKUPS``
     - Valid slots of the accepted quads
   * - 2
     - ``HITS``
     - Lookups that found their line, and in the final revision their sector, present or
       already requested
   * - 3
     - ``MISSES``
     - Lookups that found no line with their tag and allocated one
   * - 4
     - ``SECTOR_MISSES``
     - Final revision: lookups that found their line without their sector and requested
       it. Zero in the base revision
   * - 5
     - ``FILL_BEATS``
     - Beats received on the L2 fill port
   * - 6
     - ``STALL_WINDOW``
     - Cycles in which a quad waits in the cache's input because the window already holds
       64 quads
   * - 7
     - ``STALL_BANK``
     - Cycles in which the hub holds a lookup for lack of room in its bank
   * - 8
     - ``STALL_LOCK``
     - Cycles, summed over the banks, in which a lookup waits for an unlocked way
   * - 9
     - ``STALL_QUEUE``
     - Cycles, summed over the banks, in which a lookup waits for room in the miss queue
       or the retire queue
   * - 10
     - ``STALL_CREDIT``
     - Cycles in which a request waits for an L2 request credit
   * - 11
     - ``STALL_FILTER``
     - Cycles in which ``flt_valid`` is high and ``flt_ready`` is low

For every lookup exactly one of ``HITS``, ``MISSES`` and ``SECTOR_MISSES`` counts, so once
the cache is idle their sum equals ``LOOKUPS``. Events reach the counters within eight
cycles, so a counter read while the cache is idle and no fill or AXI4-Lite access has
occurred for eight cycles is exact.

If a write of ``COUNTk_LO`` or ``CTRL.CLEAR`` is performed in cycle w, the written or cleared
value wins over the counter's event of cycle w, which is not counted, and the events from
cycle w+1 on are added to that value. In eco1 and lp a write of ``CTRL.FREEZE`` performed in
cycle w governs the events from cycle w+1 on in the same way (section Metal revision eco1).
For the counters of port events, the event of cycle w+1 is the following.

.. list-table:: First event that a write of ``COUNTk_LO``, ``CTRL.CLEAR`` or ``CTRL.FREEZE`` governs
   :header-rows: 1

   * - Counters
     - Event
   * - ``QUADS``, ``LOOKUPS``
     - A quad accepted at the edge at which the write's later AW or W transfer completes
   * - ``STALL_FILTER``
     - A cycle ending at that edge with ``flt_valid`` high and ``flt_ready`` low
   * - ``FILL_BEATS``
     - A beat that arrives at the edge before it

Invalidation
------------

A write of 1 to ``CTRL.INVALIDATE`` stops the cache from accepting quads. The quads already
accepted are returned normally. Once no quad is in flight and no request is waiting or
outstanding, every line is invalidated in one cycle and ``CTRL.INVALIDATE`` returns to 0.
From then on every lookup misses until its line is fetched again, and quads are accepted
again if ``CTRL.ENABLE`` is 1. A write of 1 while an invalidation is running, its last cycle
included, has no further effect. A read of ``CTRL`` performed more than six cycles after the
last return, the last fill beat and the cycle in which the write of ``INVALIDATE`` is
performed reads ``INVALIDATE`` 0. A write of 0 to ``CTRL.ENABLE`` stops the cache from
accepting quads and has no other effect.

For a write of ``CTRL`` whose later AW or W transfer completes at edge E, ``ENABLE`` 0 or
``INVALIDATE`` 1 still lets a quad be accepted at edge E+1 and none after it, and
``ENABLE`` 1 lets quads be accepted from edge E+2 where nothing else holds ``au_ready`` low.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Slots of one quad, or of different quads, on the same line and chunk
     - Each gets the chunk's data. The first lookup that misses fetches the line (base)
       or the sector (final); the others wait for that fill and count as hits.
   * - Lookups to one set, back to back
     - Each sees the state left by the one before it, in arrival order: a line allocated by
       one lookup is a hit for the next.
   * - More lines wanted at once in one set than it has unlocked ways
     - The later lookup waits until a way is unlocked. A way is unlocked once the data stage
       has retired every quad that used it. The data stage can retire up to two quads before
       the filter takes them, and a quad accepted after the last of them is transferred finds
       the way unlocked. The wait is counted in ``STALL_LOCK``.
   * - A lookup of a line whose fill is in flight
     - The lookup is a hit and waits for the data. No second request is sent.
   * - Final revision: a lookup of a present line whose sector is absent
     - If a request for that sector is outstanding or waiting, the lookup waits for it and
       is a hit. Otherwise it sends a request for the sector and counts as a sector miss.
   * - A fill beat and a read of the same data memory in one cycle
     - The fill is written first and the read follows. Only latency is affected.
   * - Victim choice
     - A miss replaces the least recently used unlocked way of its set. Every set's order
       after reset is way 0 least recently used, then ways 1, 2 and 3. Hits and
       allocations make their way the most recently used.
   * - Invalidation against traffic
     - As described under Invalidation. A quad accepted up to edge E+1 may hit lines
       fetched before the write, and no quad accepted after edge E+1 is affected by them.
   * - AXI4-Lite against a core reset
     - No AW, W or AR transfer in a reset cycle. An access accepted before the reset is
       performed after it, on the reset values.
   * - AXI4-Lite read and write performed in one cycle
     - The read returns the values from before the write, whatever registers the write
       changes.
   * - Counter write or clear against its event
     - The write or clear wins, and that cycle's event is not counted.

Metal revision eco1
-------------------

Eco1 is the final revision with a freeze of the event counters, made in metal on spare cells.
Its ports, timing and other registers are those of the final revision.

.. list-table:: Registers changed in eco1
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Access
     - Reset
     - Description
   * - ``0x000``
     - ``CTRL``
     - 3 ``FREEZE``
     - read-write
     - 0
     - While 1, no counter counts an event. The events are lost, not deferred.
   * - ``0x008``
     - ``CONFIG``
     - 23 to 20 ``METAL_REVISION``
     - read-only
     - 1
     - The metal revision.

The core reset returns ``FREEZE`` to 0 with the rest of ``CTRL``, and a write sets it with
the other bits of byte 0. A write of ``CTRL`` with byte 0 disabled changes none of
``ENABLE``, ``INVALIDATE``, ``CLEAR`` and ``FREEZE``. While ``FREEZE`` is 1, writes of
``COUNTk_LO`` and ``CTRL.CLEAR`` take effect as before, and a counter then holds the written
or cleared value until ``FREEZE`` returns to 0. Reads are not affected.

If a write that changes ``FREEZE`` is performed in cycle w, a counter's events up to and
including cycle w are counted or lost as the old value says, and its events from cycle w+1
on as the new value says. A write that sets ``FREEZE`` together with ``CLEAR`` therefore
leaves every counter at 0, and a write of ``CLEAR`` that returns ``FREEZE`` to 0 counts from
cycle w+1. The cycle in which a write is performed, and the first event of each counter of
port events that a ``FREEZE`` write governs, are given in the section Registers.

In the base and final revisions ``CTRL`` bit 3 reads 0 and writes to it have no effect.

Speed grade 950 MHz
-------------------

The speed grade 950 MHz is the final revision with a shorter clock period. Its ports,
registers and cycle behaviour are those of the final revision, and it does not carry the
freeze of eco1, so ``CTRL`` bit 3 reads 0 and ``CONFIG.METAL_REVISION`` reads 0. Only the
clock periods and the port budgets differ.

.. list-table::
   :header-rows: 1

   * - Port
     - Final revision
     - Speed grade 950 MHz
   * - ``clk``
     - 850 MHz (1.176 ns)
     - 950 MHz (1.0526 ns)
   * - ``aclk``
     - 425 MHz (2.352 ns)
     - 475 MHz (2.1052 ns)

``aclk`` is still divided from ``clk`` outside the block, and the shift mode still runs at
100 MHz. The port budgets keep their share of the period and are given in the integration
notes. Every latency is counted in ``clk`` edges and does not change, so a hit quad in an idle
cache is still returned 10 edges after it is accepted, within the bound of 14.

Low-power stepping lp
---------------------

The low-power stepping lp is a new mask set of the final revision. Each SRAM's clock is
stopped in the cycles in which the SRAM is neither read nor written, and the freeze of eco1
is part of it. Its ports, pin positions, timing and cycle behaviour are those of eco1: every
latency, ordering rule and counter event is unchanged, ``CTRL.FREEZE`` behaves as in the
section Metal revision eco1, and only ``CONFIG`` tells lp from eco1.

.. list-table:: ``CONFIG`` fields that tell the revisions apart
   :header-rows: 1

   * - Revision
     - Bit 16 ``SECTORED``
     - Bits 23 to 20 ``METAL_REVISION``
     - Bits 27 to 24 ``STEPPING``
     - ``CTRL`` bit 3
   * - base
     - 0
     - 0
     - 0
     - reads 0
   * - final, speed grade 950 MHz
     - 1
     - 0
     - 0
     - reads 0
   * - eco1
     - 1
     - 1
     - 0
     - ``FREEZE``
   * - lp
     - 1
     - 0
     - 1
     - ``FREEZE``

The stopped clocks are not seen at the ports. A lookup, a fill or a window read that follows
any number of cycles in which its SRAM was idle returns the data last written, as in the final
revision. In shift mode (``scan_en`` high) every SRAM is clocked at each ``clk`` edge.

Test
----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``test_mode``
     - in
     - 0 in functional use. 1 in shift mode, in which ``clk`` also clocks the AXI4-Lite
       front end.
   * - ``scan_en``
     - in
     - 0 in functional use. 1 shifts every scan chain by one bit at each ``clk`` edge.
   * - ``scan_in[25:0]``
     - in
     - Scan chain inputs.
   * - ``scan_out[25:0]``
     - out
     - Scan chain outputs. Their value in functional use is not specified.

The functional mode has ``test_mode`` and ``scan_en`` at 0, and the shift mode both at 1.
Chains 0 to 5 belong to the hub, chains 4k+6 to 4k+9 to bank k, and chains 22 to 25 to the
top level. Each chain holds at most 1,500 flip-flops, and the integration notes list each
chain's length for the netlist that is handed over.
