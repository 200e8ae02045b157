Naartjie-TL1 design review
==========================

The plan was reviewed before design work by reviewers who had no part in it and had only the
requirements and the plan. They worked concrete cases through it, and each finding below is
one that they could show. A second review of the plan added cases C1 to C4. Rows D1 to D9
are the departures from the plan and the faults found while the specification was written,
each with the case that led to it, and rows D10 to D12 are faults that layout runs showed. Rows
E1 to E5 are the findings of the review of the plan for spare cells and the metal-only change,
and E6 to E10 the faults of that change that its runs showed. Rows G1 to G5 are the findings of
the review of the plan for the 950 MHz speed grade, and G6 to G9 the faults of the grade that
its runs showed. Rows LP1 and LP2 are the findings of the review of the plan for the low-power
stepping lp, and later LP rows the faults of the stepping that its runs showed. Rows F1 to F3
are faults of every released revision found after release 1.4, F4 to F7 the faults that
the layout runs for their fix showed, and F8 to F10 the faults that the clean run of that fix
showed. Sections named below are those of the Naartjie-TL1
specification.

A testbench run is named by its plusargs (``test=directed``), and a layout or sign-off run by
the title and section of its run record. Where a row's run does not exist, the row says so.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - O1
     - A miss allocates way 2 of set 5 and writes its tag in B3, while the next lookup, to
       set 9 with the same tag, reads all four tag SRAMs in that cycle. Its way-2 word is
       not set 9's, so it can hit a wrong line or allocate a second copy.
     - high
     - A tag write takes all four tag SRAMs for its cycle, and B1 does not read in it.
     - ``test=directed`` and ``test=random``, with SRAM models that give an unknown word
       after a read in a write cycle, and the tag wrapper's assertion
   * - O2
     - A lookup reads way 2 of set 5 in the cycle in which the lookup ahead allocates way 2
       to another line, and then waits in B2. A correction that covered only the last two
       cycles was lost while it waited, and the lookup hit on the old tag.
     - high
     - The tags are corrected once, as they leave the SRAMs, by the allocation in B3 and the
       one that B2 decides, and are held in stage H while the lookup waits. No allocation is
       made meanwhile.
     - ``test=directed`` (a fifth line waits for a way of a locked set), ``test=random``,
       the assertion that no set holds one tag in two ways, and the pipeline model
   * - O3
     - Final revision. A tag miss requested all four sectors and waited for one. Once its
       quad retired, the way was reused under the same fill id, and a late sector of the old
       line was written into the new one and marked present.
     - high
     - Every final-revision request asks only for the sector that its lookup waits for, so
       every requested sector is awaited by a lookup that holds the line's lock.
     - ``test=sector`` (late, reordered sectors on a set-conflict stream), and the bank's
       assertion on fill beats
   * - O4
     - The first plan counted ten stages where its own design needed eleven or more.
     - medium
     - The port registers moved into the hub. The specification counts eleven edges (see D4
       and D8).
     - ``test=workload``, ``FIGURE hit_latency_cycles``
   * - L1
     - ``aclk`` registers see ``rst_n`` only at every second ``clk`` edge, so an AXI4-Lite
       handshake could complete after the core had entered reset, and a reset of one cycle
       could be missed. The dropped write was answered ``OKAY``.
     - high
     - ``rst_n`` changes only at edges that coincide with ``aclk`` edges, lasts at least two
       ``aclk`` cycles, is constrained against ``aclk`` and gates the AW, W and AR readies.
       The core side performs nothing while the core is in reset.
     - ``test=reset_core`` and ``test=reset_both``, and the top's assertion
   * - L2
     - A quad with several slots in one bank never retired, because only one of them can be
       at the front of that bank's return FIFO.
     - high (hang)
     - The data stage moves at most one entry from each bank per cycle into the head quad's
       slots and retires the quad when its last slot arrives.
     - ``test=directed`` (one line four times after a reset), ``test=random``,
       ``test=workload``
   * - L3
     - Every LRU stack reset to zeros names way 0 four times, so a quad with two lines in one
       set waits on its own lock.
     - high (hang)
     - Every stack resets to ways 3, 2, 1 and 0, and is asserted to be a permutation.
     - ``test=directed`` (four lines of one set after a reset), and the four-state
       simulation after reset (``make fourstate``)
   * - L4
     - A 48-bit counter near 2^32 moved between the reads of its two words, and software
       read a value 2^32 too high.
     - medium
     - A read of the low word copies the upper bits into a holding register, which the
       next read of the high word returns.
     - ``test=axi`` (counters loaded near a carry and read under traffic)
   * - Lock aliasing
     - A lock compared only by sequence number aliases once a line has gone 128 quads
       without a reference, and the head quad then waits for ever on a line that nothing
       holds.
     - high (hang)
     - A lock bit per line, cleared by the compare beside the loop. This was settled before
       the review.
     - ``test=directed`` (a set left alone for more than 128 quads, then missed by the head
       quad)
   * - B1
     - About 450 horizontal wires (the L2 link, AXI4-Lite, clocks and resets) had to cross a
       west street of 7.7 µm, which has about as many tracks.
     - high
     - The street is 10 µm high, holds no cells and carries only the L2 link, clocks and
       resets. The AXI4-Lite pins moved to the north end of the west edge.
     - global route of the top on the routed partitions' abstracts: no overflow on any layer
       in the street, M2, M4 and M6 at most 73% used (runs, Routing to GDS and the first
       sign-off runs, Design-review runs)
   * - B2
     - A bank at 52% may grow by 7.7% only. Four valid and four pending bits per line in
       scan flip-flops (1,024 of them, about 373 µm²) put the final bank at 58.7% before any
       logic.
     - high
     - No pending bits. A waiting request is found by searching the retire queue. Since C2
       and C4 the sector bits are in both revisions, so the final revision adds logic only.
     - trial synthesis and placement of ``tl1_bank`` in both revisions with scan: the
       final bank is at 54.8% in the base outline (runs, Layout through placement)
   * - B3
     - A credit loop to a filter stage in the top let a slot freed at edge E be refilled at
       E+2 at the earliest, so one register gave 333 quads per 1,000 cycles.
     - high
     - The hub's own output register and skid entry drive ``flt_*``, and its input skid
       takes ``au_*``.
     - ``test=workload``, ``FIGURE hit_quads_per_kcycle``, and the south strip's global route:
       no overflow, at most 42% of any layer used (runs, Routing to GDS and the first sign-off
       runs, Design-review runs)
   * - B4
     - A horizontal cut through a 29 µm hub crossed about 880 wires against about 1,400
       vertical tracks on M3 and M5 before the hub's own wiring, with no street beside it.
     - medium
     - Streets beside the hub, the data stage where the banks' return pins meet, and return
       buses allowed over the hub on M7. The plan's 5 µm streets overflowed by about 7,000
       tracks at the top's first placement, so the streets are 10 µm on the west and 8 µm on
       the east.
     - the top-level placement run (overflow by layer), and the hub's global route at its
       narrowest cut: none over at y = 149.9 µm (M3 763 of 969, M5 450 of 727 tracks), and
       the detailed route left no marker (runs, Routing to GDS and the first sign-off runs,
       Design-review runs)
   * - C1
     - Final revision. Slots 0 and 1 of a quad need one absent sector. Slot 0 misses in B2
       and pushes its retire entry a cycle later, in B3, so slot 1 finds nothing waiting and
       requests the sector again. The late second beat lands after the way has been reused
       for another line with the same fill id and sector.
     - high
     - The search for a waiting request includes the entry in B3.
     - ``test=sector`` (sectors of one line asked for back to back while earlier ones are in
       flight, with late and reordered beats)
   * - C2
     - Base revision. Beats of lines A and B of one bank arrive as A0, B0, A1, B1. A single
       beat counter marks B present with two sectors unwritten, and a lookup returns old
       data.
     - high
     - Four sector bits per line in both revisions, cleared at allocation. A base line is
       present when all four are set, so beats may arrive in any order and interleaved.
     - ``test=random`` and ``test=limits`` in the base revision, with the L2 model's
       reordering
   * - C3
     - The top's IR-drop analysis would see the hardened partitions with no power, and could
       pass a grid that carries 166 mW of SRAM power and about 104,000 partition cells.
     - high, as stated
     - No change. The sign-off command takes each hardened partition's power from its own
       run by default, and each partition's limits carry its SRAMs. What the top's figure
       rests on is listed under Power grid.
     - sign-off of ``naartjie_tl1`` base after that of each partition (runs, Routing to GDS
       and the first sign-off runs, Sign-off run of the top): its 283.4 mW counts each bank's
       64.08 mW and the hub's 24.27 mW from their own runs, and its static drop of 2.90%
       misses the top's 2%, which stands in the sign-off pending list. The final revision has
       no sign-off run.
   * - C4
     - About 8% more logic, mostly in the banks, takes a bank from 52% to about 57.2%, and
       no remedy remains once the miss-queue depth is fixed.
     - high
     - The sector bits are in both revisions, and before the freeze every partition's
       final-to-base standard-cell area must be at most 1.077.
     - trial synthesis with scan: final-to-base standard-cell area 1.054 in the bank and
       1.000 in the hub (runs, Trial synthesis and the miss-queue depth)
   * - D1
     - The plan's loop held the wraparound compare of the head against every way's sequence
       number in its one-cycle path.
     - low
     - The loop reads lock bits only, and the compare clears locks beside it. A late unlock
       costs a few cycles.
     - ``test=directed``, ``test=random``, and the sign-off run of the routed base bank (runs,
       Routing to GDS and the first sign-off runs, Sign-off runs of the partitions). In its
       timing at SS every set-state register has at least +69.4 ps of setup slack, the least
       on a lock bit from the head number through the compare beside the loop. The final
       bank has no sign-off run, so its loop's slack is not measured.
   * - D2
     - The plan gave the window as a 64 x 128 memory without its contents.
     - none
     - The entry is 24 bits, because the data stage needs only each slot's bank. The other
       bits are written as zero, since the requirements fix two register files.
     - every run that returns data
   * - D3
     - The plan routed each fill beat to its bank without saying where.
     - low
     - Beats pass through the hub's input register onto two buses, west for banks 0 and 1
       and east for banks 2 and 3. This halves the wires of four buses and gives every bank
       the same fill latency.
     - ``test=random``, ``test=sector``
   * - D4
     - The plan's tag read took the lookup straight from the bank's port, so the top's wire
       was timed against an SRAM pin with typical-only views and 50 ps of hold.
     - low
     - A bank input register on ``lk_*``, one more edge.
     - ``test=workload``, ``FIGURE hit_latency_cycles``
   * - D5
     - The return credit loop is five cycles, so with four return FIFO entries a bank
       returns four chunks in five cycles, and the hit stream falls to 800 quads per 1,000
       cycles.
     - high
     - A sender may spend a credit whose pulse is in its input register in the same cycle.
       ``RET_FIFO_DEPTH`` is 6 and ``IN_FIFO_DEPTH`` 5, one more than each loop, so that a
       repeater register on a bank link keeps full rate.
     - ``test=workload``, ``FIGURE hit_quads_per_kcycle``
   * - D6
     - With return FIFOs of six entries the hub is estimated at about 6,700 flip-flops, or
       about 1,680 a chain against the limit of 1,500.
     - medium
     - The hub has six chains in place of four, so about 1,120 flip-flops a chain, and the
       top brings 26 chains to its ports.
     - the stitched hub has six chains of 1,121 or 1,122 flip-flops (runs, Layout through
       placement)
   * - D7
     - AXI4-Lite reset alone. If a request toggle flipped one ``aclk`` edge after the later
       transfer, the core side would see it only once the front end's reset register had
       fallen, and a write whose transfers both completed before the reset would be lost.
     - medium
     - The request toggle flips at the edge of the later transfer, the core side performs
       at the next ``clk`` edge, and it performs nothing while either reset is active.
     - ``test=reset_axi``
   * - D8
     - The plan's B2 compared the tags straight from the tag SRAMs' outputs, so the one-cycle
       loop began with their clock-to-output of 240 ps derated, a figure from typical-only
       views.
     - low
     - A B2 register holds the lookup and its tags, so the loop starts from flip-flops, and
       every copy of a lookup's tags takes the tag written in B3 in each cycle. This adds one
       edge, and a hit quad raises ``flt_valid`` ten cycles after it is accepted, against
       the limit of 14.
     - ``test=workload``, ``FIGURE hit_latency_cycles``, ``test=directed``, and the sign-off
       run of the routed base bank: at SS every path into the set state, the loop's from the
       B2 register among them, has at least +69.4 ps of setup slack (see D1). The final bank,
       whose sector checks lie on the loop, has no sign-off run.
   * - D9
     - The plan gave the final drop about 21,000 cells per bank, 20,000 in the hub and 10,000
       of the top's own, about 114,000 placed in all. Built at full size with
       ``MISS_QUEUE_DEPTH`` at 32, its largest accepted value, the final revision synthesizes
       to 16,807 cells per bank, 15,173 in the hub and 4,226 in the top, so a check that held
       the synthesized netlists to the estimates failed on every level with no unit missing.
     - low
     - The plan takes the synthesized count of each level and revision, with the estimate
       kept beside it (see Levels and revisions). The estimate counts placed cells, and the
       layout adds the clock trees, port buffers and repair buffers: the routed base revision
       places 119,848 cells, 5% above 114,000. Nothing was added to the design.
     - ``make check-cells``, which holds every synthesized netlist within 0.5% of its planned
       count, and its failing case in ``make check-cases`` (a bank of two cells). The
       placed counts are those of the sign-off runs of the routed base revision. The final
       revision's placed count is not measured.
   * - D10
     - The plan left every street free of cells. The L2 link's 269 wires into the hub then
       ran 130 µm across the west street with no buffer, and sign-off read slews of 220 and
       205 ps at two of the hub's fill pins against 200, at the end of a single 2.1 kΩ M4
       segment whose coupling the extraction puts at one end.
     - medium
     - The west street keeps rows in a bay of 16 µm at its middle, and each wire into the
       hub takes one repeater there (see Floorplan). The L2 link's cells stand in a group of
       their own in the west strip at the mouth of the street.
     - The top's sign-off (Top-level closure of the base revision, section Repeater bay)
       and ``make check-floorplan-naartjie_tl1-base``, which fails a top with no rows in the
       bay or any cell in a street outside it. The hub's L2 request outputs, which still
       crossed the street whole, read 202 ps at the west end in a trial run; they take bay
       repeaters too (Clock trunk of the top and closure of the final revision, section
       Street wires).
   * - D11
     - A partition's timing view gives the top the load and the slew limit of whatever its
       input pin meets inside. In the final bank, timing-driven placement moved the first
       buffer of ``fill_data[226]`` 56 µm inside, so the view gave 13.8 fF and a limit of
       174.7 ps at that pin, and the top, which drives it from the bay across a street, read
       176.9 ps there.
     - medium
     - Every partition input but the clock drives one buffer placed at its pin before the
       timing-driven placement and held there, the scan enable and test mode included, and
       the wire from the pin to it is never buffered again (see Floorplan). The worst input
       pin of any partition view is then 1.3 fF.
     - The views' input capacitance before and after, and the final top's electrical check
       (Clock trunk of the top and closure of the final revision, section Partition inputs).
   * - D12
     - The top's registers stand in an L along three strips and its partitions' clock pins
       lie in the channels, so one tree built by the tree builder over the whole die put its
       branch points over the partitions. Which strip a legalised buffer came to moved the
       port skew by tens of ps: with the same RTL and floorplan, the base top read 41.5 ps
       and then 94.9 ps after only the partitions' views changed.
     - high
     - The top's tree is built from a placed trunk with one branch for each strip's
       registers, each strip's gates of one fanout and each partition pin, balanced by
       delay chains at the root against the partitions' measured port-register latency
       (see Clocking).
     - The top's clocks check in ``make signoff`` for both revisions and the flat timing's
       port skew (Clock trunk of the top and closure of the final revision, sections Clock
       trunk and Clean run).
   * - E1
     - A ``[frozen]`` table in the top's own configuration would run with both revisions,
       since no key can be set for one revision alone. The final run would compare the layout
       with itself, and the base run would fail every kept item.
     - high
     - The metal revision has a configuration of its own, which includes the top's and adds
       ``[frozen]``, run with ``variant=eco1`` and ``partitions=final``.
     - The sign-off run of ``naartjie_tl1-eco1`` in ``make signoff`` beside those of base and
       final (Spare cells and the metal-only change eco1, section Clean run)
   * - E2
     - Partitions that the change does not touch would need runs under the change's name,
       frozen against the same database, which fail the same way.
     - medium
     - The changed top reads the final partitions' views, and its levels check cites their
       final runs.
     - The levels check of ``naartjie_tl1-eco1`` in the clean run
   * - E3
     - The change would edit the released RTL, and a switch in the revision package would
       also change the base and final netlists. CONFIG is a constant, so its upper bits hold
       no cells to reconnect.
     - high
     - ``rtl/`` and ``tb/`` stay as released, the patches live in ``eco/``, and
       ``METAL_REVISION`` is one spare AO21 on the next state of read data bit 20, proved by
       equivalence.
     - The bench, coverage and mutants of the patched copy, and the equiv and rtl checks of
       ``naartjie_tl1-eco1``
   * - E4
     - The cycle rule was fixed before the patch was counted. Masking every raw event takes 36
       gates and breaks the fanout limit of 32, and a specification that freezes at another
       point would differ from the patch by a cycle.
     - medium
     - The freeze is specified at the counter's registered event term and its clock gate's
       enable (interface, Metal revision eco1), and the clusters beside the register file hold
       an AO31 for each counter's event term.
     - ``test=freeze`` at both edges of the freeze write, on every counter
   * - E5
     - Plain spare flip-flops have no scan pins, so the new register would leave full scan
       with no check failing. A spare flip-flop left free for the tree builder is already a
       clock sink.
     - high
     - The spare flip-flops are scan flip-flops with their clock on the tree and their scan
       enable on ``scan_en``. The change stitches the FREEZE register into the shortest chain
       of its clock, before a flip-flop beside it.
     - The scan shift run of ``naartjie_tl1-eco1``, 26 chains with the top's four at 292
       flip-flops each
   * - E6
     - A late change whose logic no spare cluster reaches within its stage's budget. At the
       top, a tap of a net more than 40 µm from its spare loaded the net's register with a
       long wire, and the tap of ``write_data[3]``'s register output drove 0.29 ns of slew.
     - medium
     - The plan takes a tap within 40 µm, an inverted copy beside the tap's source, or the
       signal rebuilt from its driver's inputs on spares nearby. FREEZE reaches each far
       cluster on a wire of its own from a buffer beside the register.
     - The electrical and slack checks of ``naartjie_tl1-eco1`` (Spare cells and the
       metal-only change eco1, section Attempts)
   * - E7
     - A router that moves wires on a frozen mask. With every other net held as special
       wires, the router stopped with 196 markers in the top's west strip. With the nets
       wired above M4 held it routed clean, but the counters' enable and event nets run on
       M5 to M7, so the change had to tap copies far away and missed setup by 98 ps.
     - high
     - The nets wired above the change's free layers are held as special wires of their own
       and put back from the frozen DEF after routing. The free layers are M1 to M7, and the
       base layers and the supply layers M8 and M9 stay frozen.
     - The frozen check of ``naartjie_tl1-eco1`` (base_layers and the layers V7 to Pad), and
       the layout's own comparison of the two GDS, seen to fail on a moved M5 strap
       (``check-eco-compare-fails``)
   * - E8
     - A new register left off the scan chains, or joined to a chain so that the chains no
       longer lie within one flip-flop of each other, or across a clock leaf whose earlier
       clock breaks hold on the new scan path.
     - medium
     - The FREEZE register joins the shortest chain, and two spare buffers on its scan input
       cover the earlier clock of the gated leaf that feeds it.
     - The floorplan check (scan balance) and scan shift run of ``naartjie_tl1-eco1``, and
       its hold in shift mode at FF
   * - E9
     - The changed netlist against its RTL: a tap that only looks equal to its target under
       the plan's simulation, or a register that the checks cannot pair.
     - high
     - The taps are found by three simulations with different biases, and the FREEZE
       register takes the name that synthesis gives the patched RTL's register; the frozen
       check lets its clock-tree sink change name.
     - The equiv check against the patched RTL's synthesized netlist and the rtl check
       against the patched RTL, both of ``naartjie_tl1-eco1``
   * - E10
     - With M1 held in eco1's frozen table, as the mask comparison warrants, the frozen check
       reads 129 changes on M1, each an M1 to M2 via that the change's routing added at or took
       from a cell's M1 pin. The M1 mask is unchanged, but the check counts each via's M1 shape,
       and a spare's pins are on M1, so no connection to a spare is made without such a via.
     - medium
     - None within a metal-only change on these spares. eco1's sign-off stays open on this item,
       listed in the pending list with its figure and cause, and the project's mask comparison
       holds M1.
     - The frozen check of ``naartjie_tl1-eco1`` and ``make check-masks-eco1``
   * - G1
     - At 950 MHz the SRAM power scales by 950/850, and the top's worse rail of release 1.2,
       13.6 mV (1.95%) on ``VSS``, becomes about 15.2 mV (2.18%) against 14.0 mV, with a bank's
       0.74% at about 0.83%, so a rail would reach 3.01%. The top's drop has no lever on the
       M8 mesh, which already has the layer's greatest width and least spacing and holds the
       top's supply pins, or on the partitions' M6 straps, which are their pins.
     - high
     - The split stays 2% for the top and 1% for each partition, and the top's grid gains
       the 1.2 mV on M7: VSS straps in the middle of each gap of the pattern over the banks,
       and at the middles of the partitions' VSS pin straps, each with its V6 and V7 arrays
       (Speed grade 950 MHz). Every pin stays.
     - The top's split of the drop by layer on a trial at the grade's power, then the ir check
       of ``naartjie_tl1-950``
   * - G2
     - The final bank reads 55.90% with spares against 56%, which leaves 6 µm², about 16 scan
       flip-flops. One 32-bit register gives 56.10%.
     - high
     - The grade's bank takes no RTL change and takes the final revision's synthesized
       netlist as it is, and only its layout runs at the grade's constraints. The hub
       (52.75%) and the top have room and are synthesized again at the grade's period.
     - The floorplan check of ``tl1_bank-950``, held to 56% with spares
   * - G3
     - The lookup and return links hold one credit more than their loops, and a stage added
       in a loop costs it one credit. Two stages in the five-cycle return loop with six
       entries give 6/7, or 857 hit quads per 1,000 cycles.
     - medium
     - At most one stage per loop, unless that loop's FIFO gains an entry for each further
       stage, which the hub's return FIFOs can and the bank's input FIFO cannot. The grade
       adds no stage to any loop, so the rule is met with no change.
     - ``test=workload`` of the locked testbench on the grade, ``FIGURE
       hit_quads_per_kcycle``, which must read 1000
   * - G4
     - The requirements give the port budgets as absolute times, and the grade keeps their
       share of the period, which takes 31 to 124 ps from the chip at each port. Kept
       absolute, the L2 link's 650 ps would leave 1,052.6 - 35 - 263 - 650 = 104.6 ps inside
       for the gate from ``rst_n`` to ``l2_req_valid``, which took about 120 ps in the final
       revision (197 ps less its +77.2 ps of slack in the clean run at 7bd481a), so that
       path would miss by about 15 ps.
     - medium
     - The budgets keep their share of the period, and the integration notes give them as
       the grade's own figures (integration notes, Speed grade 950 MHz).
     - The sign-off of ``naartjie_tl1-950`` against the locked port budgets
   * - G5
     - The testbench is locked for the grade with a locked pending list of one row ``*``,
       which lets base, final and eco1 list any item, and a run whose failures are all
       pending ends SIGNOFF OPEN with exit status 0.
     - low
     - ``make signoff`` and ``make release`` count every verdict other than SIGNOFF PASS,
       SIGNOFF OPEN included, as a failure, so base, final and eco1 keep nothing pending. The
       project's open items are listed in ``tb/pending``, which replaced the sign-off
       folder's list, since the sign-off command reads one list.
     - The clean ``make signoff`` of the release that holds the grade
   * - G6
     - At 950 MHz ``rst_n`` reached every counter's clock-gate enable through the register
       file's write decode, about 17 levels, since a counter's load and clear were qualified by
       the write handshake that holds the raw ``rst_n``. Sign-off read -46.4 ps of setup at SS
       on the grade's first top, with 34 endpoints missed.
     - high
     - The grade's register file writes its counters without the raw ``rst_n``. A counter
       written in the first cycle of a core reset is cleared by ``rst_q`` in the next, before
       a read can see it, and the access is performed again after the reset (The register file
       of the top).
     - The slack check of ``naartjie_tl1-950``, and the locked testbench's reset tests
       (``test=reset_core``, ``test=reset_both``) on the grade
   * - G7
     - The top's inputs from the address unit count from the top's mean clock arrival, which
       at FF, with the early derate on the launch and the late one on the hub's clock pin,
       stands about 50 ps before the hub's registers. The top's hold repair ran out of rows
       for the buffers on 193 ``au_quad`` paths into the hub, and sign-off read -24 ps at FF.
     - high
     - The hub's constraints of the grade give those inputs a minimum input delay of -50 ps,
       so that its layout pads them and its sign-off judges them (Layout of the grade).
     - The slack checks of ``naartjie_tl1-950`` and ``tl1_hub-950`` at FF, and the electrical
       check of ``tl1_hub-950``
   * - G8
     - A scan chain of the top was turned by the distance from its scan input alone, so one
       chain of the grade's top ended in the AXI4-Lite front end, 17 buffers from its scan
       output, and missed that output's functional budget by 337 ps.
     - medium
     - The grade's top turns each chain so that the wires from its scan input and to its scan
       output are shortest together.
     - The slack check of ``naartjie_tl1-950``, and the scan shift of the grade's routed
       netlists
   * - G9
     - Synthesis at the constraints' 35 ps of setup uncertainty built each 48-bit event
       counter's carry as a chain of some twenty OR gates, which its estimate of the layout
       placed within the period while sign-off found it 10 to 24 ps short.
     - medium
     - The grade's top is synthesized with 85 ps of setup uncertainty, which shortened the
       chain by 50 ps in the estimate; the counters' RTL is the final revision's.
     - The slack check of ``naartjie_tl1-950``

   * - LP1
     - The layout's clock step takes each SRAM clock pin off its net before the tree is built
       and hangs it on the feed of a register leaf reached through buffers from that net. With
       a gate in the wrapper the net is the gate's output, which feeds only the SRAM, so the
       step stops with no register leaf in the bank and the hub. An ICGx1 driving the pin's
       25 fF directly gives about 370 ps of slew at SS and takes about 198 ps from the enable,
       which would leave the data SRAMs' enable about 85 ps short.
     - high
     - lp has a clock step of its own, which hangs each gate where its macro was hung, places
       it beside its macro and drives the macro's pin through a buffer. The other SRAM enables
       are timed on the placed layout (Low-power stepping lp, Clocking).
     - The placed and routed ``tl1_bank-lp`` and ``tl1_hub-lp``, with the SRAM clock offsets
       reported, and their slack and electrical checks
   * - LP2
     - The locked testbench writes 0xffff_fff8 to ``CTRL`` with every strobe and expects 0 to
       be read back, then 0 again after writes with no byte or without byte 0. With FREEZE in
       the RTL all three read 0x8, and the partitions' runs use the same bench, so no level of
       lp could pass its bench, gate-level runs or mutants.
     - high
     - lp runs on eco1's bench, the locked testbench with eco1's patch, and a patch of lp's
       own that changes only how the bench learns the stepping from ``CONFIG``.
     - The bench of lp, twelve runs with ``test=freeze``, on lp's RTL and netlists at every
       level, and the locked testbench unchanged on base, final and the grade

   * - LP3
     - A synthesis of lp's bank from its RTL came out 14.4 µm² larger after scan than the final
       bank (3,170.1 against 3,155.7 µm²), about 56.14% against the outline's 56%, where the
       eight gates take 2.1 µm².
     - high
     - lp's bank is the final bank's synthesized netlist with the eight gates put in by script,
       named and enabled as lp's wrappers give them (Low-power stepping lp).
     - The equiv and rtl checks of ``tl1_bank-lp`` against lp's RTL, and its floorplan check
       at 55.94% with spares
   * - F1
     - Shift mode is entered from functional traffic with both clocks low, and the partners'
       inputs are free while ``clk`` runs. About 20 edges in, the bank's ``fill_awaited`` fails,
       and within eight entries of 400 cycles with the valids at 0 the set state's check that no
       set holds one tag in two ways, or the retire queue's check that no lookup waits on a line
       being replaced, fails. The hub link's ``beats_never_negative`` fails on free fill inputs.
       A failing assertion stops every simulation that holds the block.
     - medium
     - Every assertion is off while ``scan_en`` is high and from then until the next core reset,
       in every module and revision, through each partition's ``checks_n``. The qualifier feeds
       only assertions, so no netlist changes.
     - The bank's and the hub's own benches, ``test=shift``, which fail on the RTL without the
       qualifier, and the equivalence checks of every level
   * - F2
     - The partitions' constraints took every input as arriving 0.4 period after the edge,
       which lets the receiving side use 1,176 - 470 - 35 = 671 ps from its pin. A bank input
       path of 600 ps passes the bank's own sign-off while it is 130 ps over its share, and only
       the top's sign-off or the flat timing would find a shortfall on the wire.
     - medium
     - Every partition input arrives 0.6 period after the edge, in every revision and mode, and
       the partitions' sign-off port entries take that budget (Budgets).
     - The slack and port checks of every partition
   * - F3
     - The top drives the hub's ``au_valid``, ``au_quad``, ``flt_ready`` and ``scan_in``, and the
       banks' ``scan_in`` and every partition's ``rst_n``, from its ports with no register
       between, launched from its own reference register. The grade's worst hold at the top was
       ``scan_in[2]`` into the hub at +3.4 ps and lp's ``au_quad[20]`` at +5.7 ps, on inputs
       that the hub's own sign-off timed from 0 ps, so a new layout of a partition could break
       the top's hold while the partition signs off clean.
     - medium
     - Those inputs take a minimum input delay of -50 ps in every revision and mode, and
       ``rst_n`` one of -70 ps (F8), which each partition's layout pads and its sign-off judges,
       with port entries that guard it (Budgets). The flat timing measures the offset on each
       routed top and fails where it exceeds the budget at FF.
     - The flat timing's offsets of those inputs, and the hold checks of every level at FF
   * - F4
     - The layout's ECO stage ended its rounds once a repair changed no cell, but a repair that
       changes no cell can still take the wires off the nets that it tried. The final top was
       left with 115 signal nets without wires, and its extraction stopped.
     - high
     - The rounds end only when no signal net has lost its wires, and the stage fails if one
       has.
     - The final stage's extraction of every level
   * - F5
     - On the final top of the partitions at 0.6 period, the repair's buffer tree for ``rst_n``
       put the gates of ``au_ready``, ``flt_valid`` and ``l2_req_valid`` after seventeen slew
       buffers, and ``au_ready``'s path from ``rst_n`` missed setup by 131 ps in the layout.
     - high
     - The first cells of those paths after ``rst_n``'s input buffer take ``rst_n`` through a
       buffer of their own at that input buffer, placed before the first repair.
     - The slack check of every top
   * - F6
     - Sign-off read 203.9 ps of slew at the far end of a 220 um wire on the base top, from a
       ``BUFx16f`` that setup repair had placed, where the layout's own timing read 173.8 ps.
     - medium
     - The top's repair after routing buffers every wire over 150 um.
     - The electrical check of every top
   * - F7
     - In eco1 on the new final top, the freeze register and its chain's next flip-flop share a
       leaf side by side, and the bare wire between them missed hold at FF by 3.0 ps.
     - medium
     - The next flip-flop takes the register's output after the buffer beside the register.
     - The slack check of ``naartjie_tl1-eco1``
   * - F8
     - The top times ``rst_n`` from ``aclk``'s registers in functional mode, so its launch stands
       farther before a partition's reference register than that of the top's other inputs. On
       lp's top in the clean run at d086f62 the offset at FF was 51.7 ps into the hub, over the
       hold budget of 50 ps that the partitions' constraints gave ``rst_n``, so the hub's own
       sign-off did not hold that path at the top.
     - medium
     - ``rst_n`` takes a minimum input delay of -70 ps in every partition, revision and mode,
       with port entries that guard it, and the flat timing fails an offset over a partition's
       budget at FF (Budgets).
     - The flat timing of every revision, which reads the budgets from the partitions'
       constraints, and its failing case with a budget of 10 ps
   * - F9
     - In shift mode the front end is clocked through the test clock mux and its delay chain,
       and stands late among the top's registers, so the top's mean arrival, from which its
       constraints count every input, stands after the mean of all registers, the partitions'
       included, that the flat timing counts from. On the final top in the clean run at d086f62
       the flat timing read hold at SS in shift mode at -1.0 ps from ``rst_n`` to the front end's
       ``awready_q``, which the top's sign-off held at +16.6 ps.
     - medium
     - The top's layout also judges its inputs' paths into registers at SS in shift mode
       against a launch 30 ps earlier, and pads each path that falls under its hold margin
       there with a buffer at the register's pin, so that no part of an input's tree that other
       paths share is delayed. Padding the whole input for that launch delayed ``rst_n``'s tree
       and broke functional setup to the register file's counters by 25 ps.
     - The flat timing of every revision
   * - F10
     - The layout's stages counted the functional constraints among their inputs but not the
       shift constraints, which the ECO and final stages read, so a change of those alone did
       not redo a stage.
     - low
     - Every stage counts both modes' constraints among its inputs.
     - A layout of every level after a change of the shift constraints

Directed tests
--------------

Each directed test of the testbench prints its name and verdict as ``directed: NAME: PASS``.
The rows above and the protocol models' counterexamples are covered by these.

.. list-table::
   :header-rows: 1

   * - Case
     - Run
     - Test name
   * - O1, and the pipeline model's O1 counterexample
     - ``test=directed``
     - ``O1 lookups next to a tag write``
   * - O2, and the pipeline model's O2 counterexample
     - ``test=directed``
     - ``O2 waiting lookup keeps its tag correction``
   * - O3, and both models' O3 counterexamples
     - ``test=sector``
     - ``O3 one request for each sector of a missing line``, ``O3 C1 sectors of one line on
       a set-conflict stream``
   * - C1, and the pipeline model's search counterexample
     - ``test=sector``
     - ``C1 second lookup of an absent sector``
   * - L3, and the pipeline model's L3 counterexample
     - ``test=directed``
     - ``L3 four lines of one set after a reset, every bank``
   * - Lock aliasing, and the pipeline model's aliasing counterexample
     - ``test=directed``
     - ``lock aliasing, a set left alone for 64 to 130 quads``
   * - The pipeline model's one-entry hold stage
     - ``test=directed``
     - ``H lookups arriving behind a waiting lookup``
   * - The protocol model's lookup ahead of the head broadcast, and D1
     - ``test=directed``
     - ``lookup into a full window ahead of the head broadcast``
   * - O4, D4, D8
     - ``test=workload``
     - ``O4 D4 D8 hit latency at most 14 cycles``
   * - B3, D5
     - ``test=workload``
     - ``B3 D5 hits in distinct banks at one quad a cycle``
   * - L1
     - ``test=reset_core``, ``test=reset_both``
     - ``L1 core resets of minimum length against AXI4-Lite accesses``, ``L1 both resets in
       every overlap under AXI4-Lite traffic``
   * - L2
     - ``test=directed``
     - ``L2 slots of one quad in one bank or one line``
   * - L4
     - ``test=axi``
     - ``L4 counters read across a carry under traffic``
   * - C2
     - ``test=limits``
     - ``C2 beats of two lines of one bank interleaved``
   * - D3
     - ``test=limits``
     - ``D3 beats for every bank in consecutive cycles``
   * - D7
     - ``test=reset_axi``
     - ``D7 write completed before an AXI4-Lite reset``
