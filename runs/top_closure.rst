Top-level closure of the base revision
======================================

The first sign-off runs left the top level open on its static drop (2.90% on VDD, 2.65% on
VSS, against 2%) and on one net's slew (355 ps), and the flat timing check failed on the skew
of the port registers (65.1 ps against 58.8 ps). This record gives the diagnosis of each, the
changes that followed, the runs that judged them and the misses that remain. Layout figures
are the flow's own at its final stage (SS setup, FF hold, extracted wires) unless a row names
the sign-off command.

Static drop
-----------

``scripts/ir_split.py`` rebuilds every resistor of a sign-off drop run from its current and
voltage files, the DEF and the run's layer resistances, checks itself against the run's
terminal voltages (within 0.002 mV over 193,424 terminals) and its worst drop, and splits the
worst drop by layer. On the run of commit fa3801f:

.. list-table::
   :header-rows: 1

   * - Segment
     - VDD at ``u_bank0``, steepest path (mV)
     - VDD at ``u_bank0``, current-weighted (mV)
     - VSS at ``u_bank3``, current-weighted (mV)
   * - source point and M9
     - 0.5
     - 1.2
     - 1.4
   * - V8, M8
     - 0.3
     - 7.8
     - 7.6
   * - V7, M7, V6
     - 0.1
     - 2.7
     - 2.8
   * - partition M6 pin straps
     - 19.4
     - 8.5
     - 6.7
   * - total
     - 20.3
     - 20.3
     - 18.6

The analysis draws each partition's whole current (91.5 mA a bank) from the midpoint of each of
its M6 pin straps, which for a bank lies on its centre line. At banks 0 and 1 the nearest M7
strap stood 1.23 µm from that point, on a 0.288 µm pin strap: that step alone was 8.5 mV of
the 20.3. Banks 2 and 3, whose centre happened to fall on an M7 strap, dropped 16.0 and
13.7 mV. The second share is the M8 mesh carrying the current sideways to the bump columns.

A scratch drop analysis of the partitions' power on candidate grids (the sign-off run's layer
resistances and feed method, the top's own cells left out, which drew 3 mW) decided the
change. It is not a sign-off figure:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - as routed (M7 0.544 at 5.4, M8 1.6 at 5.4, M9 1.6 at 10.8, one strap a bump)
     - 2.90%
     - 2.65%
   * - M9 1.7 at 5.4
     - 2.61%
     -
   * - M7 straps on the bank centre lines, M8 1.7 at 5.4, M9 1.7 at 5.4
     - 2.02%
     -
   * - same, M7 edges on the 32 nm grid (pitch 5.44), M8 2.0 at 6.0
     - 1.86%
     - 2.26%
   * - same, each bump's pad on every M9 strap of its net beneath it
     - 1.52%
     - 1.90%

The last row is the grid of commit daeacd1: M8 and M9 at the widest and closest straps that
the layer rules allow (2 µm, 1 µm apart), M7 pairs straddling each bank column's centre line,
and the bump plan unchanged in pitch (43.2 µm) and pad (16 µm), with the pad landing on every
strap of its net beneath it. ``scripts/bump_sources.py`` writes those points into the sign-off
configuration. VSS stays the worse rail because the rails' rows are staggered, so the south
banks sit under two VSS rows and three VDD rows.

Placement of the top's own cells
--------------------------------

The long net came from a repeater that repair had put over a partition, where no row stands;
legalising moved it to the nearest row, in the south strip, while its loads were in the north
and west strips. All of the top's cells were in one region spanning the three strips, so the
placer could also split a counter's register from its adder. The runs below tried regions by
function; each was judged at the final stage of the flow and, where noted, by the sign-off
command.

.. list-table::
   :header-rows: 1

   * - Run
     - Regions and changes
     - Final WNS / hold (ps)
     - Outcome
   * - scratch
     - control, events, link, ports and the rest, tiled; added cells by their neighbours
     - −362 / −51 at global route
     - buffers joined a group far from where they stood; the reset's buffer tree ran through
       all strips
   * - 1
     - same, added cells in the region nearest to where they stand
     - −13.4 / +5.9
     - ``rst_n`` to ``au_ready`` through 7 reset buffers
   * - 2
     - link region around the street only; ``au_ready`` and ``flt_valid`` fitted like
       ``l2_req_valid``
     - +2.3 / −4.9
     - sign-off: 11 pins over the slew limit, ``l2_fill_valid`` loaded by the event capture in
       the north strip; hold in shift mode −10.8 ps; flat port skew 29.6 ps
   * - 3 to 5
     - a branch buffer for the street wires' other loads; partitions' clocks balanced (below)
     - −168.2 / +4.9
     - a scan input's buffers went round the west strip to bank 0
   * - 6 to 9
     - control region only; reset branches for the gated outputs; ECO rounds repairing timing
     - −32.1 to −139.9
     - the hub's ``flt_valid`` and the ``l2_req_valid`` window missed
   * - 10 to 13
     - five regions again; hold repaired in shift mode too; aclk chain rebalanced in every ECO
       round; a region at the street's mouth
     - −13.4 / −7.1
     - the ``l2_req_valid`` window missed at both ends
   * - 14 and 15
     - one region, as before
     - +8.2 / +4.7
     - the 300 µm net came back, from a repeater in the south strip
   * - 16
     - one region; buffers that stand over a partition moved to the middle of their pins
     - −1.0 / +0.2
     - a buffer put on a south row still drove north and west loads
   * - 17
     - control region (front end, registers, counters) and the rest; buffers over a partition
       moved to the middle of their pins; the branch buffer
     - +4.5 / −8.6
     - sign-off: setup and hold met in both modes at SS, TT and FF (setup +54.9 ps, hold
       +4.5 ps), clocks met; two hub fill pins at 220 and 205 ps against 200
   * - 18
     - same, with the street wires' inverters sized to CKINVDCx16
     - −61.8 / −0.2
     - worse; taken back

Run 17 is the layout of commit d1dbbd2. The flow's own final report reads −8.6 ps of hold on
the ``l2_req_valid`` window, which the sign-off command, timing each corner alone, does not
see. The two slews at the hub's fill pins are listed in ``signoff/pending``: the flow reads
147 ps at ``u_hub/l2_fill_data[142]``, the sign-off command 220 ps, and the cause of that
difference was not found.

Port-register skew
------------------

Each partition's view stage now measures the mean insertion delay to its port registers (bank
274.4 ps, hub 220.0 ps at SS). The tree builder balances a partition's clock pin to its view's
insertion delay, which runs to the slowest registers, so the partitions' port registers came
out earlier than the strips' registers. Three attempts:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
   * - buffers before each partition's clock pin at the clock tree stage, until its port
       registers met the strips' mean on estimated wires
     - after extraction the partitions' port registers were 73 to 100 ps later than the
       strips' registers; the estimate put the strips 114 ps later than extraction did
   * - the same on the extracted wires in the ECO stage (three or four buffers a partition)
     - balanced within 10 ps, but the hub's ``flt_valid`` output then missed setup by 58.9 ps
   * - no buffers; the arrivals reported at both stages
     - flat check on run 17: the strips' registers 65.7 ps from the mean of all clk registers
       at SS (bound 58.8 ps), 38.1 ps at FF

The flat check on run 17 also fails hold: −16.6 ps at SS and −11.1 ps at FF in functional
mode, −8.9 and −9.9 ps in shift mode, with 8 ps of uncertainty. Every one of its 330 drivers
without parasitics is on a net with no other pin (unused SRAM and register-file outputs, full
adders' unused outputs), so annotation no longer fails it.

Repeater bay
------------

The clean run at d1dbbd2 left the top open on two slews at the hub's L2 fill pins,
``u_hub/l2_fill_data[142]`` at 219.7 ps and ``[189]`` at 204.7 ps against 200 ps, where the
flow read 147 ps. The two extractions of that net agree in total (2,591 and 2,585 Ω, 35.6 and
33.9 fF) but not in shape: the sign-off run's extraction makes the 116 µm M4 run along the west
street one resistor of 2,094.7 Ω and puts 28 fF of its coupling on the node at its hub end, while
the flow's own splits the same wire into 56 pieces of 50 Ω or less. Every one of the 269 wires
into the hub ran unbroken from the west strip to the hub, so any of them could meet the limit
under the sign-off model. The layer mattered less than the length: wires with over 90 µm on M2,
M4 and M6 read a mean of 115, 127 and 118 ps and a worst of 205, 220 and 180 ps at sign-off.

The west street now keeps rows in a bay of 16 µm at its middle (x 67.6 to 83.6 µm), and each L2
link wire into the hub takes one BUFx4 repeater there, in a group of its own. The L2 link's
registers, branch buffers and drivers stand in a group of their own in the west strip, from
30 µm south to 30 µm north of the street, where the pins are. Runs, each from the floorplan
stage of the top with the committed partitions of d1dbbd2 (flow figures at the final stage,
sign-off figures from ``--only slack,clocks,electrical``):

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - bay 1
     - the bay's rows
     - legalisation stopped: the bay's rows started off the site grid (56 cells)
   * - bay 2
     - bay edges on the site grid
     - the repeaters drew their 268 drivers into the bay by the neighbour vote, which a tie
       gave to the bay's group; flow setup −86.5 ps
   * - bay 3
     - repeaters join their group after the vote
     - the L2 link's branch buffers went to the north and south strips, and the gate of
       ``l2_req_valid`` to the south strip at x 138 µm; flow setup −245.4 ps on that path
   * - bay 4
     - the L2 link in its own group at the mouth of the street
     - base: sign-off slack, clocks and electrical pass (setup +21.3 ps, hold +0.6 ps, port
       skew 36.2 ps, worst slew 171.8 ps at ``u_bank3/fill_data[217]`` against 182.2 ps);
       final: slack and clocks pass, one slew fails, 176.9 ps at ``u_bank3/fill_data[226]``
       against 174.7 ps

Flat timing on the base layout of bay 4 (``make flat-timing``) passes: the top's port
registers stand 45.6 ps from the mean of every clk register at SS (bound 58.8 ps) and 20.5 ps
at FF, with hold +8.0 and +5.6 ps in functional mode and +5.8 and +5.1 ps in shift mode. The
partitions' port registers now lie within 45 ps of one another (535.8 to 578.6 ps mean by
group at SS) against 517 to 581 ps before; the top's registers moved to the street's mouth and
the hub's clock pin is now reached later.

The final revision's miss has its cause in the final bank. Its view gives
``fill_data[226]`` 13.8 fF of pin capacitance against 0.8 fF in the base bank: the bank's
timing-driven placement rebuffered that input and stood the new buffer 56 µm inside the
partition, so the pin drives the bank's own wire, and the view allows less slew there.
Attempts on it:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
   * - every port's wire held whole after the port buffers are put in (detailed placement)
     - no change: the buffer is moved at global placement, before that stage
   * - held whole from global placement on, freed for the port buffers and held again
     - the scan enable lost its port buffer (58.8 fF at the bank's pin), since the port buffer
       pass skips inputs under case analysis; fixed by holding only wires that meet one cell
   * - the same, with single-cell wires only
     - every partition pin at or under 2.5 fF but the scan enable (5.7 to 10.4 fF); the final
       top passes slack, clocks and electrical; the base top's clock tree then came out with
       a 17-level path through the south and north strips and back, its registers 626 to 790
       ps at the tree stage, and sign-off failed port skew (94.9 ps) and hold (−7.9 ps)
   * - the tree evened out after legalisation (the router's tree repair, 3 rounds)
     - no cell changed; skew 217 ps by its own estimate
   * - each clock buffer moved to the middle of its pins before legalisation
     - no change at the tree stage (spread 160.4 ps)

The partition change was taken back, so the committed flow gives the layouts of bay 4. The
final revision stays open on that one pin.

Clock tree of the top
---------------------

The third attempt above showed how much the top's tree moves with the partitions' views. The
registers stand in an L in the north-west corner (747 in the west strip, 412 in the north strip,
a few near the hub and along the south strip), so the sinks' bounding box is the whole die, and
the tree builder's upper branch points fall over the partitions, where there are no rows. The
padding for the partitions' insertion delay (228 to 281 ps) ran inside the same tree, along the
south strip and back, for up to 17 levels. Which strip a legalised buffer came to decided tens
of ps.

A tree from a placed trunk was built in scratch runs on the partitions of the third attempt: a
root beside the ``clk`` port, a tap at the centroid of each strip's registers, taps of their own
for the clock gates by strip and fanout, the builder growing trees only from the taps
(``-clk_nets``), and delay chains at the root that bring every tap and each partition branch to
the latest of the register mean and the partitions' port registers. Sign-off figures from
``--only slack,clocks,electrical``:

.. list-table::
   :header-rows: 1

   * - Run
     - Revision
     - Registers at the tree stage (ps)
     - Port skew (ps)
     - Setup / hold (ps)
     - Slack, clocks, electrical
   * - one tree (the flow)
     - base
     - 626 to 790
     - 94.9
     - +23.4 / −7.9
     - fail, fail, pass
   * - one tree (the flow)
     - final
     - 649 to 693
     - 41.5
     - +40.3 / +5.2
     - pass, pass, pass
   * - trunk, gate taps by fanout, one bay buffer for all partitions
     - base
     - 595 to 632
     - 43.1
     - +12.4 / −3.0
     - fail (hold), pass, fail (221 ps at the north tap, driven by the chain's last BUFx4)
   * - trunk, each branch fed by a BUFx12 after its chain, bank pairs along the strips
     - base
     - 602 to 632
     - 26.8
     - +17.9 / +8.3
     - pass, pass, fail (202 ps at ``link_branch337/A``, a hub L2 output that crosses the
       street whole)
   * - the same
     - final
     - 589 to 640
     - 43.8
     - +60.7 / +1.0
     - pass, pass, pass

The trunk closes the final revision's top in these runs and keeps the base revision's port
skew at 26.8 ps, but the base revision then misses one slew by 2 ps on a wire from the hub that
the bay does not yet break, and the partitions stand 25 to 55 ps before the registers' mean on
the extracted wires. It was not run end to end, and the clean run below uses the flow of the
repeater bay. The scratch scripts of these runs were not kept; the trunk was built again on
the project's flow, as the record "Clock trunk of the top and closure of the final revision"
describes.

Mutants
-------

The two surviving mutants, the window register file's write clock inverted and counter 9's
clock-gate enable held at 1, change nothing at the ports. Every write pin of the window
register file comes from a register on the rising edge, so an inverted write clock writes the
same values half a cycle earlier, and the specification's memories section never reads an entry
within two cycles of its write. A counter whose gate is always open adds an increment of zero.
The counter mutant was proved equal to the design at every port after reset; the window mutant
was proved equal for four rows and one data bit, and not at full size. Bench checks inside the
design caught both (memory accesses on a rising clock edge, counter gates closed while nothing
is due), and were taken out again because the sign-off command's design check does not allow a
bench to reach inside the design (run record Bench checks for the surviving mutants). The
mutant check passes without them (29 of 30 in the full draw, 20 of 20 in the control draw).

Clean run of both revisions
---------------------------

``make signoff``, which now signs off both revisions, ran unattended in a fresh clone of commit
50769e1 beside the project's folder, with an empty build folder and 8 layout threads, and ended
after 7,171 s. Its verdict lines and the end of its log:

.. code-block:: text

   SIGNOFF PASS tl1_bank-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tl1_hub-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS naartjie_tl1-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS tl1_bank-final: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tl1_hub-final: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN naartjie_tl1-final (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record
   failed:
   flat timing of final
   make: *** [Makefile:152: signoff] Error 2
   make signoff exit 2 after 7171 s

Every own check of the base revision passed: the four-state run, the scan shift through all 26
chains of the routed netlists, the floorplan and utilization checks, the SLVT share (0.8% to
9.5% routed) and flat timing (setup +31.2 ps, hold +8.0 ps at SS and +5.6 ps at FF, port skew
45.6 ps at SS against 58.8 ps). For the final revision, the four-state run, the scan shift, the
floorplan checks and the SLVT share passed, and flat timing failed on one hold path at SS
(−3.0 ps, listed). The SLVT share of the synthesized netlists, the pin check of every level
(routed DEF and LEF, final against base, 0 differences over 520, 2,563 and 1,220 pins), the
hand-off of both revisions and the comparison of its standalone constraints with the project's
(24 cases, equal slacks and constraints) passed, and every own check failed its bad input.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup (ps)
     - Hold (ps)
     - Drop VDD / VSS
     - Power (mW)
     - Port skew at SS (ps)
     - Verdict
   * - ``tl1_bank`` base
     - +49.7
     - +7.0
     - 0.74%
     - 64.1
     - 28.0
     - PASS
   * - ``tl1_hub`` base
     - +137.1
     - +9.4
     - 0.65%
     - 24.4
     - 15.3
     - PASS
   * - ``naartjie_tl1`` base
     - +21.3
     - +0.6
     - 1.52% / 1.93%
     - 283.5
     - 36.2
     - PASS
   * - ``tl1_bank`` final
     - +102.5
     - +7.0
     - 0.74%
     - 64.5
     - 20.2
     - PASS
   * - ``tl1_hub`` final
     - +137.1
     - +9.4
     - 0.66%
     - 24.9
     - 15.3
     - PASS
   * - ``naartjie_tl1`` final
     - +24.1
     - +5.0
     - 1.53% / 1.94%
     - 285.7
     - 38.7
     - OPEN (176.9 ps at ``u_bank3/fill_data[226]``)

``scripts/ir_split.py`` on this run's base top gives the same split as the run at d1dbbd2 to
0.01 mV (10.648 mV on VDD at ``u_bank0``, 13.525 mV on VSS at ``u_bank3``, 12.5 mV of the
latter on the steepest path along a bank's M6 pin strap), since the grid and the partitions'
pins did not change.

The base top's hold slack of +0.6 ps is in shift mode at FF. The hand-off's timing session,
which reads the flow's own extraction rather than the sign-off command's, puts the same check
at −4.5 ps (the comparison of the standalone constraints gives that figure with both files),
so the margin there depends on the extraction and is thin.

The worst five paths of each level, in functional mode, setup at SS and hold at FF, from the
sign-off runs' reports (written by ``scripts/worst_paths.py``):

.. list-table::
   :header-rows: 1

   * - Level
     - Check
     - Slack (ps)
     - Startpoint
     - Endpoint
   * - ``tl1_bank-base``
     - setup at SS
     - +49.7
     - ``u_retire.head[1]$_DFF_P_``
     - ``u_retire.head[0]$_DFF_P_/D``
   * - ``tl1_bank-base``
     - setup at SS
     - +55.0
     - ``u_retire.head[1]$_DFF_P_``
     - ``u_retire.head[5]$_DFF_P_/D``
   * - ``tl1_bank-base``
     - setup at SS
     - +57.3
     - ``u_retire.head[1]$_DFF_P_``
     - ``u_retire.head[6]$_DFF_P_/D``
   * - ``tl1_bank-base``
     - setup at SS
     - +63.0
     - ``u_retire.head[1]$_DFF_P_``
     - ``u_retire.head[9]$_DFF_P_/D``
   * - ``tl1_bank-base``
     - setup at SS
     - +66.6
     - ``u_retire.head[1]$_DFF_P_``
     - ``u_retire.head[8]$_DFF_P_/D``
   * - ``tl1_bank-base``
     - hold at FF
     - +7.0
     - ``u_miss.g_entry[6].value[19]$_DFF_P_``
     - ``u_miss.g_entry[5].value[19]$_DFF_P_/SI``
   * - ``tl1_bank-base``
     - hold at FF
     - +9.8
     - ``u_miss.g_entry[31].value[19]$_DFF_P_``
     - ``u_miss.g_entry[24].value[33]$_DFF_P_/SI``
   * - ``tl1_bank-base``
     - hold at FF
     - +9.9
     - ``u_miss.g_entry[0].value[39]$_DFF_P_``
     - ``u_miss.g_entry[2].value[39]$_DFF_P_/SI``
   * - ``tl1_bank-base``
     - hold at FF
     - +9.9
     - ``u_miss.g_entry[6].value[33]$_DFF_P_``
     - ``u_miss.g_entry[7].value[33]$_DFF_P_/SI``
   * - ``tl1_bank-base``
     - hold at FF
     - +10.3
     - ``u_input.g_entry[4].value[43]$_DFF_P_``
     - ``u_input.g_entry[0].value[43]$_DFF_P_/SI``
   * - ``tl1_hub-base``
     - setup at SS
     - +137.1
     - ``g_return[0].u_return.g_entry[5].u_entry.q[22]$_DFF_P_``
     - ``scan_out[2]``
   * - ``tl1_hub-base``
     - setup at SS
     - +143.5
     - ``u_split.g_lookup[3].u_lookup.q[11]$_DFF_P_``
     - ``bk_lk_tag[103]``
   * - ``tl1_hub-base``
     - setup at SS
     - +144.0
     - ``u_split.g_lookup[1].u_lookup.q[37]$_DFF_P_``
     - ``bk_lk_tag[61]``
   * - ``tl1_hub-base``
     - setup at SS
     - +144.0
     - ``u_split.g_lookup[1].u_lookup.q[48]$_DFF_P_``
     - ``bk_lk_set[9]``
   * - ``tl1_hub-base``
     - setup at SS
     - +145.1
     - ``u_split.g_lookup[3].u_lookup.q[33]$_DFF_P_``
     - ``bk_lk_tag[125]``
   * - ``tl1_hub-base``
     - hold at FF
     - +9.4
     - ``u_input.u_head.q[31]$_DFF_P_``
     - ``u_input.u_spare.q[34]$_DFF_P_/SI``
   * - ``tl1_hub-base``
     - hold at FF
     - +9.9
     - ``u_input.u_head.q[18]$_DFF_P_``
     - ``u_input.u_spare.q[29]$_DFF_P_/SI``
   * - ``tl1_hub-base``
     - hold at FF
     - +9.9
     - ``u_input.u_spare.q[149]$_DFF_P_``
     - ``u_input.u_head.q[155]$_DFF_P_/SI``
   * - ``tl1_hub-base``
     - hold at FF
     - +9.9
     - ``u_split.g_lookup[1].u_lookup.q[45]$_DFF_P_``
     - ``u_split.g_lookup[1].u_lookup.q[42]$_DFF_P_/SI``
   * - ``tl1_hub-base``
     - hold at FF
     - +10.1
     - ``u_input.u_spare.q[159]$_DFF_P_``
     - ``u_input.u_head.q[178]$_DFF_P_/SI``
   * - ``naartjie_tl1-base``
     - setup at SS
     - +21.3
     - ``rst_n``
     - ``u_bank3/rst_n``
   * - ``naartjie_tl1-base``
     - setup at SS
     - +48.0
     - ``rst_n``
     - ``au_ready``
   * - ``naartjie_tl1-base``
     - setup at SS
     - +50.6
     - ``u_register_file.g_counter[8].u_counter.increment_q[0]$_DFF_P_``
     - ``u_register_file.g_counter[8].u_counter.count_q[24]$_SDFF_PP0_/D``
   * - ``naartjie_tl1-base``
     - setup at SS
     - +55.5
     - ``u_register_file.g_counter[5].u_counter.increment_q[0]$_DFF_P_``
     - ``u_register_file.g_counter[5].u_counter.count_q[47]$_SDFF_PP0_/D``
   * - ``naartjie_tl1-base``
     - setup at SS
     - +59.8
     - ``u_register_file.g_counter[0].u_counter.count_q[0]$_SDFF_PP0_``
     - ``u_register_file.g_counter[0].u_counter.count_q[47]$_SDFF_PP0_/D``
   * - ``naartjie_tl1-base``
     - hold at FF
     - +3.3
     - ``au_quad[38]``
     - ``u_hub/au_quad[38]``
   * - ``naartjie_tl1-base``
     - hold at FF
     - +3.3
     - ``au_quad[97]``
     - ``u_hub/au_quad[97]``
   * - ``naartjie_tl1-base``
     - hold at FF
     - +3.7
     - ``au_quad[63]``
     - ``u_hub/au_quad[63]``
   * - ``naartjie_tl1-base``
     - hold at FF
     - +4.1
     - ``au_quad[82]``
     - ``u_hub/au_quad[82]``
   * - ``naartjie_tl1-base``
     - hold at FF
     - +4.2
     - ``au_quad[88]``
     - ``u_hub/au_quad[88]``
   * - ``tl1_bank-final``
     - setup at SS
     - +102.5
     - ``u_set_state.line_seq[731]$_DFFE_PP_``
     - ``scan_out[0]``
   * - ``tl1_bank-final``
     - setup at SS
     - +111.1
     - ``u_retire.head[0]$_DFF_P_``
     - ``u_data.credits[2]$_SDFF_PP1_/D``
   * - ``tl1_bank-final``
     - setup at SS
     - +111.9
     - ``u_data.ret_data[113]$_DFF_P_``
     - ``ret_data[113]``
   * - ``tl1_bank-final``
     - setup at SS
     - +113.1
     - ``u_retire.head[0]$_DFF_P_``
     - ``u_data.g_memory[0].u_data.u_ram/ce_in``
   * - ``tl1_bank-final``
     - setup at SS
     - +116.2
     - ``u_data.ret_data[123]$_DFF_P_``
     - ``ret_data[123]``
   * - ``tl1_bank-final``
     - hold at FF
     - +7.0
     - ``head_seq[5]``
     - ``u_lock_clear.head_q[5]$_SDFF_PP0_/D``
   * - ``tl1_bank-final``
     - hold at FF
     - +7.1
     - ``head_seq[0]``
     - ``u_lock_clear.head_q[0]$_SDFF_PP0_/D``
   * - ``tl1_bank-final``
     - hold at FF
     - +10.5
     - ``u_miss.g_entry[11].value[22]$_DFF_P_``
     - ``u_miss.g_entry[10].value[37]$_DFF_P_/SI``
   * - ``tl1_bank-final``
     - hold at FF
     - +10.6
     - ``u_tag.g_hold[0].tags[129]$_DFFE_PP_``
     - ``u_tag.g_hold[1].tags[135]$_DFFE_PP_/SI``
   * - ``tl1_bank-final``
     - hold at FF
     - +11.0
     - ``u_input.g_entry[0].value[27]$_DFF_P_``
     - ``u_input.input_lookup[41]$_DFF_P_/SI``
   * - ``tl1_hub-final``
     - setup at SS
     - +137.1
     - ``g_return[0].u_return.g_entry[5].u_entry.q[22]$_DFF_P_``
     - ``scan_out[2]``
   * - ``tl1_hub-final``
     - setup at SS
     - +143.5
     - ``u_split.g_lookup[3].u_lookup.q[11]$_DFF_P_``
     - ``bk_lk_tag[103]``
   * - ``tl1_hub-final``
     - setup at SS
     - +144.0
     - ``u_split.g_lookup[1].u_lookup.q[37]$_DFF_P_``
     - ``bk_lk_tag[61]``
   * - ``tl1_hub-final``
     - setup at SS
     - +144.0
     - ``u_split.g_lookup[1].u_lookup.q[48]$_DFF_P_``
     - ``bk_lk_set[9]``
   * - ``tl1_hub-final``
     - setup at SS
     - +145.1
     - ``u_split.g_lookup[3].u_lookup.q[33]$_DFF_P_``
     - ``bk_lk_tag[125]``
   * - ``tl1_hub-final``
     - hold at FF
     - +9.4
     - ``u_input.u_head.q[31]$_DFF_P_``
     - ``u_input.u_spare.q[34]$_DFF_P_/SI``
   * - ``tl1_hub-final``
     - hold at FF
     - +9.9
     - ``u_input.u_head.q[18]$_DFF_P_``
     - ``u_input.u_spare.q[29]$_DFF_P_/SI``
   * - ``tl1_hub-final``
     - hold at FF
     - +9.9
     - ``u_input.u_spare.q[149]$_DFF_P_``
     - ``u_input.u_head.q[155]$_DFF_P_/SI``
   * - ``tl1_hub-final``
     - hold at FF
     - +9.9
     - ``u_split.g_lookup[1].u_lookup.q[45]$_DFF_P_``
     - ``u_split.g_lookup[1].u_lookup.q[42]$_DFF_P_/SI``
   * - ``tl1_hub-final``
     - hold at FF
     - +10.1
     - ``u_input.u_spare.q[159]$_DFF_P_``
     - ``u_input.u_head.q[178]$_DFF_P_/SI``
   * - ``naartjie_tl1-final``
     - setup at SS
     - +24.1
     - ``rst_n``
     - ``u_register_file.g_counter[0].u_counter.count_q[16]$_SDFF_PP0_/D``
   * - ``naartjie_tl1-final``
     - setup at SS
     - +24.6
     - ``rst_n``
     - ``u_register_file.g_counter[0].u_counter.count_q[15]$_SDFF_PP0_/D``
   * - ``naartjie_tl1-final``
     - setup at SS
     - +43.7
     - ``rst_n``
     - ``u_register_file.g_counter[0].u_counter.count_q[6]$_SDFF_PP0_/D``
   * - ``naartjie_tl1-final``
     - setup at SS
     - +44.0
     - ``rst_n``
     - ``u_register_file.g_counter[0].u_counter.count_q[8]$_SDFF_PP0_/D``
   * - ``naartjie_tl1-final``
     - setup at SS
     - +44.5
     - ``rst_n``
     - ``u_register_file.g_counter[0].u_counter.count_q[9]$_SDFF_PP0_/D``
   * - ``naartjie_tl1-final``
     - hold at FF
     - +5.0
     - ``u_register_file.read_hold_q[12]$_SDFFE_PP0P_``
     - ``u_register_file.g_counter[11].u_counter.count_q[38]$_SDFF_PP0_/SI``
   * - ``naartjie_tl1-final``
     - hold at FF
     - +5.5
     - ``axi_bready``
     - ``u_axi_frontend.awready_q$_SDFF_PP0_/D``
   * - ``naartjie_tl1-final``
     - hold at FF
     - +5.6
     - ``u_register_file.read_hold_q[15]$_SDFFE_PP0P_``
     - ``u_register_file.g_counter[5].u_counter.count_q[38]$_SDFF_PP0_/SI``
   * - ``naartjie_tl1-final``
     - hold at FF
     - +5.7
     - ``u_register_file.g_counter[8].u_counter.count_q[0]$_SDFF_PP0_``
     - ``u_register_file.g_counter[3].u_counter.count_q[43]$_SDFF_PP0_/SI``
   * - ``naartjie_tl1-final``
     - hold at FF
     - +6.0
     - ``u_register_file.read_data_q[25]$_DFFE_PP_``
     - ``u_register_file.g_counter[5].u_counter.count_q[21]$_SDFF_PP0_/SI``

The release runs (``make release``, ``--release`` on each level of both revisions, against the
figures recorded above, 3,594 s in the same clone at commit ab03606, whose flow and RTL are
those of 50769e1) gave:

.. code-block:: text

   SIGNOFF PASS tl1_bank-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tl1_hub-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS naartjie_tl1-base: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS tl1_bank-final: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tl1_hub-final: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL naartjie_tl1-final (not signed off): 29 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults

The final top fails at release on the one slew that its pending row lists, since the release
bars allow nothing open.

Clean run at d1dbbd2
--------------------

``make signoff`` ran unattended in a fresh clone of commit d1dbbd2 with an empty build folder,
on 8 layout threads, and stopped after 2,971 s. Its verdict lines:

.. code-block:: text

   SIGNOFF PASS tl1_bank-base: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tl1_hub-base: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN naartjie_tl1-base (not signed off): 27 passed; open: electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record
   [ERROR STA-1000] build/tl1_bank-final/layout/tl1_bank_slow.lib can't be read: No such file or directory (os error 2)
   make: *** [Makefile:112: own-checks] Error 2

``lock`` is not applicable in a clone outside the project's own folder; it passed on every
level in the working copy. The four-state run, the scan shift through every chain of the routed
netlists, the floorplan and utilization checks and both SLVT checks passed before the stop. The
stop came from the make rules: the final top's floorplan read the final partitions' slow
views before anything had built them, since it did not depend on them. Commit 4b2878f adds that
dependency. The pin check and the flat timing check therefore did not run in that clone; the
flat check was run on the same layout in the working copy (figures above).

.. list-table::
   :header-rows: 1

   * - Level
     - Setup (ps)
     - Hold (ps)
     - Drop VDD / VSS
     - Power (mW)
     - Port skew (ps)
   * - ``tl1_bank`` base
     - +49.7
     - +7.0
     - 0.74%
     - 64.1
     - 28.0
   * - ``tl1_hub`` base
     - +137.1
     - +9.4
     - 0.65%
     - 24.4
     - 15.3
   * - ``naartjie_tl1`` base
     - +54.9
     - +4.5
     - 1.52% / 1.93%
     - 283.9
     - 41.1

At the top the drop at the banks' pins is 10.6 to 10.7 mV on VDD and 12.3 to 13.5 mV on VSS,
against 20.3 and 18.6 mV before; at the hub it is 2.7 and 3.0 mV.

On the clean sign-off run of the base revision, ``scripts/ir_split.py`` rebuilds the run's
terminal voltages within 0.001 mV on VDD and 0.002 mV on VSS over 193,110 terminals, and its
worst drops of 10.639 and 13.528 mV agree with the run's 1.06e-02 and 1.35e-02 V. It gives the
split after the grid change:

.. list-table::
   :header-rows: 1

   * - Segment
     - VDD at ``u_bank0``, steepest path (mV)
     - VDD at ``u_bank0``, current-weighted (mV)
     - VSS at ``u_bank3``, current-weighted (mV)
   * - source point and M9
     - 0.0
     - 0.8
     - 1.3
   * - V8, M8
     - 0.0
     - 5.8
     - 4.9
   * - V7, M7, V6
     - 0.0
     - 2.3
     - 2.0
   * - partition M6 pin straps
     - 10.6
     - 1.7
     - 5.3
   * - total
     - 10.6
     - 10.6
     - 13.5

On VDD the M8 straps and their V8 arrays now carry the largest share, 5.8 of the 10.6 mV. The step
onto the pin straps fell from 8.5 to 1.7 mV because every bank's VDD pin straps now meet an M7
strap at their midpoints, where they were 1.23 µm away before. On VSS the pin straps still hold
slightly more than M8 and V8 (5.3 against 4.9 mV), since the midpoints of the banks' VSS pin
straps stand 0.69 to 2.13 µm from the nearest V6 array.

The script had stopped on this run because it took the centre line of a via's enclosure for the
centre line of the strap around it. The analysis merges nodes on the strap's own centre line first,
so the script gave the cuts of the new arrays to the wrong resistors. The script now merges each
layer's shapes into rectangles as the analysis does. On the run before the grid change it gives the
same figures as before.

The final revision's partitions were built through the same flow and signed off in the working
copy with ``--record``: ``SIGNOFF PASS tl1_bank-final`` (setup +102.5 ps, hold +7.0 ps, drop
0.74%, 64.5 mW) and ``SIGNOFF PASS tl1_hub-final`` (setup +137.1 ps, hold +9.4 ps, drop 0.66%,
24.9 mW).
