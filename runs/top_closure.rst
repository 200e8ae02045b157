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

Clean run
---------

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
