Naartjie-TL1 integration notes
==============================

Naartjie-TL1 is handed to chip integration as one hardened block, ``naartjie_tl1``, which holds
one hub partition (``u_hub``) and four copies of one bank partition (``u_bank0`` to
``u_bank3``). It ships in two revisions, ``base`` and ``final``, with the same outline, ports
and pin positions. The ports, registers and ordering rules are given in the Naartjie-TL1
interface, and the design, floorplan and budgets in the Naartjie-TL1 specification. These
notes give what the chip must provide, what it receives, and the measured figures behind
both.

In the clean run at commit 50769e1 the base revision passed sign-off at every level and every
check of the project's own. The final revision is not signed off, because its top misses one
slew and its flat timing misses hold by 3.0 ps. Every known limit is listed under Known limits
and open items.

Runs behind the figures
-----------------------

Every figure in these notes comes from the clean run at commit 50769e1 unless it names another
run. That run was ``make signoff`` of a clean checkout with an empty build folder. It built every
level of both revisions to GDS, ran the sign-off command on each, ran the project's own checks of
each revision, the pin check and the hand-off, and ended after 7,171 s. The run record
"Top-level closure of the base revision" gives its verdicts and the runs that led to it.

.. list-table::
   :header-rows: 1

   * - Run
     - What ran
     - Levels and revision
     - Outcome
   * - Clean run at 50769e1
     - the sign-off command on each level
     - ``tl1_bank``, ``tl1_hub`` and ``naartjie_tl1``, base and final
     - SIGNOFF PASS at every level of the base revision and at ``tl1_bank`` and ``tl1_hub`` of
       the final revision, SIGNOFF OPEN at ``naartjie_tl1`` of the final revision on one
       listed slew
   * - Flat timing, within the clean run
     - the project's flat timing of every level's routed netlist and parasitics, at SS and FF
       in both modes
     - the whole design, base and final
     - base passes, final fails on hold at SS in functional mode
   * - Shift run, within the clean run
     - the project's scan shift simulation of the routed netlists
     - ``naartjie_tl1`` with every partition, base and final
     - PASS, 26 chains in each revision
   * - Four-state run, within the clean run
     - the project's four-state simulation of each revision
     - ``naartjie_tl1``, base and final
     - PASS, 0 unknown outputs
   * - Pin check, within the clean run
     - the project's pin check of the routed layouts and the partitions' abstracts
     - every level, base against final
     - 0 differences
   * - Hand-off, within the clean run
     - the hand-off views of both revisions and the comparison of their standalone
       constraints
     - every level, base and final
     - PASS, 24 cases
   * - Clean run at d1dbbd2
     - the earlier ``make signoff`` of the base revision
     - ``tl1_bank``, ``tl1_hub`` and ``naartjie_tl1``, base
     - top SIGNOFF OPEN on ``electrical``, since closed

The sign-off folders of the clean run at 50769e1 are rewritten by ``make release``, which runs
the sign-off command again on the same layouts. Where a figure below could only be read from
such a rerun, it says so. Slack is quoted at SS (0.63 V, 100 C) for setup and at FF for hold,
the worst corners, with 5% early and late derates, on extracted wires with propagated clocks.
Power and static drop are at TT.

Clocks
------

The block has two clock inputs and no other. Both are created on their ports with the rising
edge at time zero and a 50% duty cycle.

.. list-table::
   :header-rows: 1

   * - Port
     - Functional mode
     - Shift mode
     - Clocks
   * - ``clk``
     - 1,176 ps (850 MHz)
     - 10 ns (100 MHz)
     - the hub, the banks, and the top's registers, counters and L2 link registers, and in
       shift mode also the AXI4-Lite front end
   * - ``aclk``
     - 2,352 ps (425 MHz)
     - not used
     - the AXI4-Lite front end

``aclk`` is ``clk`` divided by two outside the block. Each rising ``aclk`` edge must coincide
with a rising ``clk`` edge at the pins, and ``aclk`` is high for one ``clk`` period. Every
path between the two clocks is timed as a synchronous path of one ``clk`` period, and the
block has no synchronizer and no asynchronous input. The sign-off runs take the two pins as
having no skew between them. The constraints carry 35 ps of setup and 8 ps of hold
uncertainty on each clock. Skew between the two pins, and jitter beyond that uncertainty,
come out of the slack of the paths between the clocks, which the sign-off reports do not give
separately, so the margin for pin skew is not measured.

In shift mode the shift clock enters on ``clk``. There is no separate test clock port. With
``test_mode`` at 1, the front end's clock mux, a kit AND-OR cell at the root of the front
end's tree, passes ``clk`` in place of ``aclk``, so one clock shifts all 26 chains. ``aclk``
is then unused, and the shift run held it low. The mux is not glitch-free, so ``test_mode``
may change only while both clocks are held low.

Insertion delay
^^^^^^^^^^^^^^^

The table gives the mean clock arrival at the top level's own registers, midway between early
and late arrival, counted from the edge at the port. This is what the sign-off command
measures, and what the port budgets of its runs count from.

.. list-table:: Mean clock arrival at the top's registers (ps)
   :header-rows: 1

   * - Clock and mode
     - Base, SS
     - Base, TT
     - Base, FF
     - Final, SS
     - Final, TT
     - Final, FF
   * - ``clk``, functional
     - 583.4
     - 406.8
     - 306.8
     - 590.2
     - 407.5
     - 304.8
   * - ``aclk``, functional
     - 578.5
     - 397.1
     - 293.9
     - 585.9
     - 400.1
     - 294.8
   * - ``clk``, shift
     - 579.0
     - 403.3
     - 303.8
     - 586.0
     - 404.4
     - 302.2

In the base revision the top's 1,060 ``clk`` registers lie between 560.2 and 619.6 ps at SS,
and its 108 ``aclk`` registers between 577.7 and 579.8 ps. In shift mode its 1,168 registers lie
between 535.4 and 619.6 ps, the 84.2 ps that the report gives as the tree's skew. In the final
revision the ``clk`` registers lie between 545.3 and 618.2 ps at SS, the ``aclk`` registers
between 585.3 and 586.6 ps, and in shift mode all 1,168 between 544.4 and 618.2 ps (73.8 ps).
The slew at the clock pins is at most 27.2 ps at TT in the base revision and 22.8 ps in the
final revision, against a limit of 60 ps.

In the sign-off runs the partitions are timed through their timing views, so their registers
are not sinks of the top's tree. The flat timing times every register. Over all of them the
mean ``clk`` arrival is 562.3 ps at SS and 299.5 ps at FF in the base revision, and 551.3 and
292.1 ps in the final revision. The mean ``aclk`` arrival is 571.5 and 289.6 ps in the base
revision, and 577.5 and 289.7 ps in the final revision. At SS ``clk`` reaches the hub's clock pin
at 326.1 ps and the banks' clock pins between 285.6 and 299.0 ps in the base revision, and at
314.0 ps and between 281.0 and 290.6 ps in the final revision. The flat timing does not cover
TT.

Each partition's own sign-off measures its tree from its own clock pin. The last column gives
the mean arrival at the partition's port registers, which the flow's view stage writes beside
each timing view and which the top's tree is balanced to. The hub is the same in both
revisions.

.. list-table:: Partitions, from their own clock pin (ps)
   :header-rows: 1

   * - Level and revision
     - All registers, SS / TT / FF
     - Port registers, SS / TT / FF
   * - ``tl1_bank``, base
     - 273.0 / 193.8 / 148.9
     - 275.8 / 194.8 / 149.2
   * - ``tl1_hub``, base
     - 242.2 / 169.2 / 128.4
     - 220.4 / 155.6 / 119.4
   * - ``tl1_bank``, final
     - 271.7 / 191.1 / 146.5
     - 259.9 / 183.4 / 141.1
   * - ``tl1_hub``, final
     - 242.2 / 169.2 / 128.4
     - 220.4 / 155.6 / 119.4

The register figures of the base partitions were read from the rerun of ``make release`` on
the same layouts. Every figure in this table equals that of the clean run at d1dbbd2.

How the budgets count
^^^^^^^^^^^^^^^^^^^^^

Each port budget is an input or output delay that counts from the mean clock arrival at the
block's registers, not from the edge at the clock pin. The constraints give every delay a
reference register, the one whose arrival lies nearest the mean of all registers of that
clock at that corner. An input budget of 470 ps therefore lets the chip's path reach the pin
470 ps after the clock edge reaches that reference register. A chip whose registers on the
other side of an interface are clocked at the block's mean arrival gets the whole budget. A
chip register clocked earlier or later than that mean gains or loses the difference. Before
the block's clock tree is built, the delays count from the ideal edge at the port.

In the sign-off runs the mean is taken over the top's own registers (583.4 ps for ``clk`` at
SS in the base revision). The flat timing takes it over every register, partitions included,
which puts it 21.1 ps earlier at SS on the same layout (562.3 ps), and 38.9 ps earlier in the
final revision (551.3 against 590.2 ps). The timing views carry each level's insertion delay in
their arcs and no source latency, so a chip that times the block through its views needs no
figure from this section. The figures serve a chip that balances its tree by hand.

The sign-off command holds the top's port registers within 5% of the period (58.8 ps) of the
mean at every corner in functional mode. In the base revision it reads 36.2 ps for ``clk`` and
1.3 ps for ``aclk`` at SS, and 43.7 ps for ``clk`` in shift mode, whose limit is 500 ps. In the
final revision it reads 38.7, 0.7 and 41.7 ps. The flat timing holds the same registers to the
mean of every register and reads 45.5 ps at SS in the base revision and 50.2 ps in the final
revision.

Resets and sequencing
---------------------

Both resets are synchronous and active low, so both clocks must run while either is low. Each
level registers its reset once on entry, so its logic enters and leaves reset one cycle after
the pin. The top passes ``rst_n`` to the partitions without a register, so every level enters
and leaves reset at the same edge.

.. list-table::
   :header-rows: 1

   * - Reset
     - Synchronous to
     - Changes only at
     - Minimum length
     - Covers
   * - ``rst_n``
     - ``clk``
     - ``clk`` edges that coincide with rising ``aclk`` edges
     - two ``aclk`` cycles (four ``clk`` cycles)
     - the hub, the banks and the top's ``clk`` logic
   * - ``aresetn``
     - ``aclk``
     - ``aclk`` edges
     - two ``aclk`` cycles
     - the AXI4-Lite front end and the toggles of its handshake

The minimum lengths leave one ``aclk`` cycle of margin over what the logic needs, as the
specification's section Clocks, resets and modes derives. The two resets are independent and
may overlap in any way. The state of every port during each reset is given in the interface's
section Clocks and resets.

The chip must keep to the following sequence:

- At power-up, start both clocks, hold both resets low with the clocks running for at least
  their minimum length, and release them in either order.
- Reset the address unit, the filter and the L2 together with ``rst_n``. A core reset drops
  every quad, request and fill in the cache and restores the 16 L2 request credits, so no beat
  or credit may be owed across it.
- After ``rst_n`` rises, ``au_ready`` rises within four ``clk`` cycles if ``CTRL.ENABLE`` is 1,
  and a quad may be presented in the first cycle after the release.
- After ``aresetn`` rises with ``rst_n`` high, ``axi_awready``, ``axi_wready`` and
  ``axi_arready`` rise within two ``aclk`` cycles.
- An AXI4-Lite reset alone leaves the cache running and drops only the accesses and responses
  held in the front end.
- After shift mode, apply both resets before functional use, because the chains leave every
  register in an arbitrary state.

``rst_n`` gates ``l2_req_valid`` in the same cycle, as the interface requires, so a path runs
through the block from an ``aclk``-timed input to a ``clk``-timed output. It has +84.8 ps of
setup slack at SS and +38.0 ps of hold slack at FF in the base revision, and +86.7 and +42.9 ps
in the final revision.

Port budgets
------------

The budgets below are those of the specification's section Budgets, as the top's functional
constraints set them. A budget is the part of the period that the chip takes outside the
block. For an input it is the latest arrival at the pin after the reference edge, and for an
output the time that the chip needs before the next edge. The specification's section Budgets
gives what each budget leaves inside.

.. list-table:: Port budgets in functional mode
   :header-rows: 1

   * - Interface
     - Ports
     - Direction
     - Budget
     - Reference
   * - Address unit
     - ``au_valid``, ``au_quad``
     - in
     - 470 ps
     - ``clk``, mean arrival
   * - Address unit
     - ``au_ready``
     - out
     - 470 ps
     - ``clk``, mean arrival
   * - Filter
     - ``flt_ready``
     - in
     - 470 ps
     - ``clk``, mean arrival
   * - Filter
     - ``flt_valid``, ``flt_data``, ``flt_tag``
     - out
     - 470 ps
     - ``clk``, mean arrival
   * - L2 link
     - ``l2_req_credit``, ``l2_fill_valid``, ``l2_fill_id``, ``l2_fill_sector``,
       ``l2_fill_data``
     - in
     - 650 ps
     - ``clk``, mean arrival
   * - L2 link
     - ``l2_req_valid``, ``l2_req_data``
     - out
     - 650 ps
     - ``clk``, mean arrival
   * - AXI4-Lite
     - ``axi_awvalid``, ``axi_awaddr``, ``axi_wvalid``, ``axi_wdata``, ``axi_wstrb``,
       ``axi_bready``, ``axi_arvalid``, ``axi_araddr``, ``axi_rready``
     - in
     - 1,180 ps
     - ``aclk``, mean arrival
   * - AXI4-Lite
     - ``axi_awready``, ``axi_wready``, ``axi_bvalid``, ``axi_bresp``, ``axi_arready``,
       ``axi_rvalid``, ``axi_rdata``, ``axi_rresp``
     - out
     - 1,180 ps
     - ``aclk``, mean arrival
   * - Resets
     - ``rst_n``
     - in
     - 294 ps
     - ``aclk``, mean arrival
   * - Resets
     - ``aresetn``
     - in
     - 588 ps
     - ``aclk``, mean arrival
   * - Scan
     - ``scan_in``
     - in
     - 470 ps
     - ``clk``, mean arrival
   * - Scan
     - ``scan_out``
     - out
     - 470 ps
     - ``clk``, mean arrival
   * - Test
     - ``test_mode``, ``scan_en``
     - in
     - not timed
     - constant in each mode

Every minimum delay is zero. The chip must therefore not change an input before the clock
edge reaches the reference register, and its capturing registers may need no hold time after
that edge. ``rst_n`` is timed against ``aclk`` because it changes only at ``aclk`` edges.

The block was signed off with every input driven by a ``BUFx2_ASAP7_75t_R`` and every output
loaded with 10 fF, with slews limited to 200 ps and fanout to 32. A chip that drives an input
more weakly or loads an output more must time that port again.

In shift mode every port is timed against ``clk`` at the 10 ns period. Every input, the
resets included, arrives 4,000 ps after the reference edge, and every output leaves
5,000 ps to the tester.

The top met these budgets in both revisions. In functional mode the base revision has +21.3 ps
of setup slack at SS and +3.3 ps of hold slack at FF, and the final revision +24.1 and +5.0 ps.
In shift mode the setup slack at SS is +634.2 ps in the base revision and +624.1 ps in the final
revision. The base revision's least hold slack, +0.6 ps, is in shift mode at FF.

Test mode and scan chains
-------------------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Use
   * - ``func``
     - 0
     - 0
     - normal operation
   * - ``shift``
     - 1
     - 1
     - every chain shifts one bit at each rising ``clk`` edge, and ``clk`` also clocks the
       front end

``test_mode`` and ``scan_en`` are held constant by case analysis in each mode's constraints
and are not timed. ``scan_en`` also drives the test enable of every clock gate, so every gate
is open in shift mode. The chip changes either input only between modes, with both clocks
held low. No capture mode is constrained, and a capture cycle (``test_mode`` 1 and
``scan_en`` 0) was neither timed nor simulated.

Chain n runs from ``scan_in[n]`` to ``scan_out[n]``. Every flip-flop is a scan flip-flop, and
the chains were stitched by location after the first global placement. Each chain holds at
most 1,500 flip-flops. Some chains invert, since the stitching takes each flip-flop's
inverted output, and the test patterns must allow for it. The lengths and inversions below
were traced from the routed netlists of both revisions in the shift run.

.. list-table:: Scan chains
   :header-rows: 1

   * - Chains
     - Level
     - Flip-flops a chain, base
     - Flip-flops a chain, final
     - Inverting
   * - 0 and 1
     - ``u_hub``
     - 1,122
     - 1,122
     - no
   * - 2 to 5
     - ``u_hub``
     - 1,121
     - 1,121
     - yes
   * - 4k+6 to 4k+8
     - bank k, ``u_bank0`` to ``u_bank3``
     - 1,263
     - 1,287
     - yes
   * - 4k+9
     - bank k, ``u_bank0`` to ``u_bank3``
     - 1,262
     - 1,286
     - no
   * - 22 to 24
     - the top level
     - 292
     - 292
     - no
   * - 25
     - the top level
     - 291
     - 291
     - yes

The partitions' chains have no lockup latch. The top has one, ``scan_lockup_0`` (a
``DLLx1_ASAP7_75t_R``), where one of its chains passes between the front end's ``aclk``
registers and the ``clk`` registers. In shift mode both are clocked by ``clk``, and the latch
keeps the chain safe against the skew between the two trees.

The shift run simulated the top's routed netlist with every partition's routed netlist of the
same revision, zero delay, with ``test_mode`` and ``scan_en`` at 1 and ``clk`` at 100 MHz. It
drove a pseudo-random bit stream into every ``scan_in`` and compared every ``scan_out`` with the
stream sent one chain length earlier, with the traced inversion, for 256 to 1,228 bits a chain
in the base revision and 256 to 1,252 in the final revision. All 26 chains of each revision gave
0 wrong bits. This proves that every chain is connected from its input to its output in the
traced length and inversion, that every clock gate opens in shift mode, and that the mux clocks
the front end from ``clk``. It does not prove shift timing. Shift timing rests on the sign-off
command, which met setup and hold in shift mode at every level of both revisions (top setup
+634.2 ps at SS in the base revision and +624.1 ps in the final, partitions over +3,600 ps),
and on the flat timing, which meets hold in shift mode with +5.8 ps at SS and +5.1 ps at FF in
the base revision and +2.3 and +1.5 ps in the final revision.

Power
-----

The block has one supply, ``VDD``, and one ground, ``VSS``. The power and drop analyses run
at TT and 0.7 V, while timing is signed off at SS (0.63 V), TT and FF.

.. list-table:: Power grid
   :header-rows: 1

   * - Level
     - Grid
     - Supply pins
   * - ``tl1_bank``, ``tl1_hub``
     - rails on M1 and M2, M5 straps 0.12 µm wide at a 5.4 µm pitch (1.08 µm over the
       SRAMs), M6 straps 0.288 µm wide at a 5.4 µm pitch
     - the M6 straps, 18 ``VDD`` and 19 ``VSS`` shapes in the bank, 39 of each in the hub
   * - ``naartjie_tl1``
     - rails on M1 and M2 in the strips, M5 and M6 straps in the channels, M7 straps
       0.544 µm wide and 0.128 µm apart at a 5.44 µm pitch, M8 straps 2.0 µm wide at a
       6.0 µm pitch, M9 straps 1.7 µm wide at a 5.4 µm pitch
     - the M9 straps, which the bumps land on

The top's M7 straps stand in pairs astride each bank column's centre line and land on the
partitions' M6 pins. M8 and M9 carry power only. The first M9 strap is ``VSS`` and stands
3.2 µm from the west edge, and the straps alternate between the nets. The specification's
section Power grid gives the reasons for each width and pitch.

Bump plan
^^^^^^^^^

The top's drop analysis assumes the package's bumps of the specification's section Power
grid:

- one bump for each rail on every eighth M9 strap of its net, 43.2 µm apart along the strap
- seven columns and five rows for each rail, 35 bumps a rail
- ``VSS`` bumps centred on x = 4.05 + 43.2 k µm, ``VDD`` bumps on x = 6.75 + 43.2 k µm
- ``VDD`` rows at y = 20.0 + 43.2 r µm and ``VSS`` rows at y = 41.6 + 43.2 r µm, staggered by
  half the pitch
- a 16 µm pad on each bump that lands on every M9 strap of its net beneath it, two or three

The sign-off configuration names four points on each such strap, 4 µm apart, as ideal
sources, 400 points a rail. The analysis therefore leaves out the package, the bumps and the
chip's grid, and their drop comes on top of the block's. At the base revision's 283.5 mW and
0.7 V a bump carries about 11.6 mA on average. A chip whose bumps fall elsewhere must repeat
the analysis.

Power of each level
^^^^^^^^^^^^^^^^^^^

Power is measured at TT in functional mode on the testbench's workload run. The activity
comes from a run without cell delays, so glitch power is left out. The SRAMs' power is what
their views and the specification's figures state, so every power and drop figure is an
estimate. At the top each partition copy counts with the power of its own run.

.. list-table::
   :header-rows: 1

   * - Level
     - Base (mW)
     - Final (mW)
   * - ``tl1_bank``, each copy
     - 64.1
     - 64.5
   * - ``tl1_hub``
     - 24.4
     - 24.9
   * - ``naartjie_tl1``, with its partitions
     - 283.5
     - 285.7
   * - ``naartjie_tl1``, its own cells
     - 2.8
     - 2.9

The top's own cells are the total less the partitions' power.

IR drop between levels
^^^^^^^^^^^^^^^^^^^^^^

The static drop limit of 3% per rail is shared out between the levels, because their drops
add. The top takes 2%, measured from the bumps to the partitions' pins and its own cells, and
each partition 1%, measured from its own M6 pins.

.. list-table:: Static drop, worst point
   :header-rows: 1

   * - Level and revision
     - Limit
     - ``VDD``
     - ``VSS``
   * - ``naartjie_tl1``, base
     - 2%
     - 1.52% (10.6 mV at ``u_bank0``)
     - 1.93% (13.5 mV at ``u_bank3``)
   * - ``tl1_bank``, base
     - 1%
     - 0.73%
     - 0.74%
   * - ``tl1_hub``, base
     - 1%
     - 0.65%
     - 0.58%
   * - ``naartjie_tl1``, final
     - 2%
     - 1.53% (10.7 mV at ``u_bank0``)
     - 1.94% (13.6 mV at ``u_bank3``)
   * - ``tl1_bank``, final
     - 1%
     - 0.73%
     - 0.74%
   * - ``tl1_hub``, final
     - 1%
     - 0.66%
     - 0.59%

The drops of the two base partitions were read from the rerun of ``make release`` on the same
layouts. A cell in a bank sees at most 1.52% + 0.73% = 2.25% on ``VDD`` and 1.93% + 0.74% =
2.67% on ``VSS`` in the base revision, and 2.26% and 2.68% in the final revision, inside the 3%.

The project's split script divides the top's worst drop by layer. It was not run on the clean
run at 50769e1, so the split below is that of the clean run at d1dbbd2, whose worst drops were
the same to 0.1 mV at the same points. On that run it rebuilds the run's terminal voltages within 0.002 mV over 193,110 terminals and gives the
split below. The steepest path walks from the worst point back to a source, taking the
largest step of drop at each node. The current-weighted split averages, at each node, the
splits of the nodes that feed it by the current that each branch carries.

.. list-table:: Top's worst drop by layer, clean run at d1dbbd2 (mV)
   :header-rows: 1

   * - Segment
     - ``VDD`` at ``u_bank0``, steepest path
     - ``VDD`` at ``u_bank0``, current-weighted
     - ``VSS`` at ``u_bank3``, current-weighted
   * - source points and M9
     - 0.0
     - 0.8
     - 1.3
   * - V8 and M8
     - 0.0
     - 5.8
     - 4.9
   * - V7, M7 and V6
     - 0.0
     - 2.3
     - 2.0
   * - the partitions' M6 pin straps
     - 10.6
     - 1.7
     - 5.3
   * - total
     - 10.6
     - 10.6
     - 13.5

On ``VDD`` the M8 straps and their vias carry the largest share. On ``VSS`` the partitions' pin
straps carry slightly more, since the midpoints of the banks' ``VSS`` pin straps stand 0.69 to
2.13 µm from the nearest V6 array.

Pins and outline
----------------

The die is 305.478 µm by 228.960 µm, fixed at RTL freeze (the specification's section RTL
freeze). The top routes signals on M2 to M7 and power on M8 and M9, so the chip routes no
wire across the block. The positions below are the pin centres in the routed DEF of the base
revision, measured from the die's lower left corner.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layers
     - Position (µm)
   * - ``au_*`` (194)
     - north
     - M3, M5
     - x from 149.6 to 173.8
   * - ``flt_*`` (526)
     - south
     - M3, M5
     - x from 146.6 to 174.9
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out`` (54)
     - south
     - M5
     - x from 96.9 to 137.6
   * - ``l2_*`` (334)
     - west
     - M4, M6
     - y from 82.2 to 146.8
   * - ``clk``, ``rst_n``
     - west
     - M4
     - y 94.9 and 95.3
   * - ``aclk``, ``aresetn``
     - west
     - M6
     - y 94.9 and 95.3
   * - ``axi_*`` (106)
     - west
     - M4, M6
     - y from 169.7 to 226.3

The routed DEF declares ``VDD`` and ``VSS`` only as short stubs at the die edge, on M1, M2, M6
and M8, where the grid's straps end. The M9 straps that the bumps land on are special wires of
the nets and are not declared as pins.

Both revisions must keep every pin in the same place. The project's pin check compares two
layouts of a level and fails on any difference in the outline or in any pin's shapes, layers
or positions. It compares the routed DEF of every level, base against final, and the LEF
abstracts of both partitions. The pin check found 0 differences in each, over 520 pins in the
bank, 2,563 in the hub and 1,220 at the top. The top's own abstract is not part of the check.

The west street between banks 0 and 1 holds a repeater bay of 16 µm at its middle, from x 67.6
to 83.6 µm, with one repeater on each of the L2 link's 269 wires into the hub. The L2 link's
registers and drivers stand in the west strip at the mouth of the street, beside the ``l2_*``
pins. The bay lies inside the outline and changes nothing at the pins. The pin positions above
are unchanged, and the pin check still compares the final revision's layouts with the base
revision's. The specification's section Floorplan gives the channels and what each holds.

Revisions
---------

The revision is read in ``CONFIG.SECTORED``. In the base revision every L2 request asks for a
whole line, and in the final revision for exactly one sector, so the L2 that the chip pairs
with the block must answer the revision that it receives. The miss port carries the sector
mask in both revisions.

Hand-off views
--------------

``make handoff`` gathers the views of every level in both revisions into
``build/handoff/LEVEL-REVISION/``, and ``make handoff-LEVEL-REVISION`` gathers one level. The
rules depend on the layout's own rules, so a missing layout or partition view is built first,
and a view that cannot be built stops the run. Each folder also holds a ``README``, which lists
its files, and ``SHA256SUMS``. The top's netlist and SPEF hold its own cells and wires only, so
a flat use of the block also needs the partitions' netlists and SPEF of the same revision.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Made from
   * - GDS
     - ``LEVEL.gds``
     - the final DEF streamed with the standard cells' layouts, and at the top the
       partitions' GDS. The SRAM macros have no layout in the kit and stay empty cells.
   * - LEF abstract
     - ``LEVEL.lef``
     - the final database, with the occupied layers obstructed. A partition's abstract is the
       one that the top level was built with. The top's abstract is written for the hand-off
       by the same script.
   * - Liberty
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - the final database on its extracted wires, one corner (SS, TT, FF) a session, with the
       tree's insertion delay in the arcs. A partition's views are those that the top level
       was built with. No layout step reads the top's views, so the hand-off writes them from
       the top's final database as the layout writes a partition's, without the last step,
       which measures the clock at a partition's port registers.
   * - Netlist, with scan
     - ``LEVEL.v``
     - the final database without filler and tap cells. The top's netlist instantiates the
       partitions, whose netlists are their own views.
   * - SPEF
     - ``LEVEL.spef``
     - one extraction of the final database. The kit's extraction rules hold a single
       corner, so the same parasitics are read at SS, TT and FF, and the file is handed over
       once rather than under three corner names.
   * - SDC
     - ``LEVEL.MODE.VIEW.sdc`` for the modes ``func`` and ``shift`` and the views ``slow``,
       ``typical`` and ``fast``
     - the project's constraints of the mode, with the port budgets' reference register
       written out for that corner

Every level's constraints leave out the input drivers when its timing views are written, so
no view counts the clock port's driving cell into its arcs. The standalone constraints keep
the driving cell and the output load with which the block was signed off.

The committed constraints take the port budgets from the mean clock arrival through a helper
of the sign-off installation, so they do not stand alone. For each clock the helper picks the
register whose propagated clock arrival lies nearest the mean, and the port delays count from
that register's clock pin (``-reference_pin``). A timing session of each level, mode and
corner reads the committed constraints on the handed-off netlist and parasitics, with the
kit's libraries of that corner and at the top the partitions' views, and records the register
that the helper picked. The constraints are then replayed with that register named in the
port delays and every variable and expression resolved to a number. The written file sources
nothing and names no path or procedure of the build machine. The delays stay relative to the
register's clock arrival, early and late, as the project's own timing has them. The register
nearest the mean changes with the corner and the mode, so each mode has one file per corner,
which is read with the views of that corner. Each file names its source and its reference
registers in its first lines.

``make check-handoff-sdc`` compares every level, revision and mode at SS and FF. It times each
case twice on the handed-off netlist and parasitics, once with the committed constraints and
once with the standalone file. A case passes when the worst setup and hold slacks agree within
0.01 ps, the constraints as the timer holds them are equal line for line, no warning appears
after the libraries are read, and the file holds no ``source``, path or helper call. A missing
file, a failed session or a missing figure fails the case. ``make check-handoff-sdc-fails``
moves the bank's reset input delay 50 ps later in one standalone file, and the comparison must
fail on that line.

``make signoff`` builds the hand-off views and runs both checks. In the clean run at 50769e1
it built the views of every level of both revisions, all 24 cases passed, and the comparison
failed the moved reset delay, as it must. The table gives the slacks of each case. The
committed and the standalone constraints gave the same figures to 0.01 ps in every case.

.. list-table:: Comparison of the standalone constraints, clean run at 50769e1
   :header-rows: 1

   * - Level and revision
     - Mode and corner
     - Worst setup (ps)
     - Worst hold (ps)
     - Constraint lines compared
   * - ``tl1_bank``, base
     - func, SS
     - +38.64
     - +33.47
     - 1,564
   * - ``tl1_bank``, base
     - func, FF
     - +271.00
     - +7.37
     - 1,564
   * - ``tl1_bank``, base
     - shift, SS
     - +3,606.79
     - +39.52
     - 1,564
   * - ``tl1_bank``, base
     - shift, FF
     - +3,801.48
     - +14.58
     - 1,564
   * - ``tl1_bank``, final
     - func, SS
     - +98.93
     - +26.45
     - 1,564
   * - ``tl1_bank``, final
     - func, FF
     - +273.45
     - +6.46
     - 1,564
   * - ``tl1_bank``, final
     - shift, SS
     - +3,715.47
     - +33.03
     - 1,564
   * - ``tl1_bank``, final
     - shift, FF
     - +3,856.14
     - +6.31
     - 1,564
   * - ``tl1_hub``, base
     - func, SS
     - +135.00
     - +25.69
     - 7,691
   * - ``tl1_hub``, base
     - func, FF
     - +263.06
     - +10.03
     - 7,691
   * - ``tl1_hub``, base
     - shift, SS
     - +3,681.76
     - +51.48
     - 7,691
   * - ``tl1_hub``, base
     - shift, FF
     - +3,820.34
     - +17.42
     - 7,691
   * - ``tl1_hub``, final
     - func, SS
     - +135.00
     - +25.69
     - 7,691
   * - ``tl1_hub``, final
     - func, FF
     - +263.06
     - +10.03
     - 7,691
   * - ``tl1_hub``, final
     - shift, SS
     - +3,681.76
     - +51.48
     - 7,691
   * - ``tl1_hub``, final
     - shift, FF
     - +3,820.34
     - +17.42
     - 7,691
   * - ``naartjie_tl1``, base
     - func, SS
     - +31.29
     - +17.50
     - 3,661
   * - ``naartjie_tl1``, base
     - func, FF
     - +145.27
     - +5.57
     - 3,661
   * - ``naartjie_tl1``, base
     - shift, SS
     - +637.33
     - +5.32
     - 3,657
   * - ``naartjie_tl1``, base
     - shift, FF
     - +749.08
     - −4.48
     - 3,657
   * - ``naartjie_tl1``, final
     - func, SS
     - +11.90
     - +22.18
     - 3,661
   * - ``naartjie_tl1``, final
     - func, FF
     - +139.91
     - +5.44
     - 3,661
   * - ``naartjie_tl1``, final
     - shift, SS
     - +623.94
     - +12.61
     - 3,657
   * - ``naartjie_tl1``, final
     - shift, FF
     - +786.58
     - +2.46
     - 3,657

These sessions read the flow's own extraction, not the sign-off command's, so their slacks differ
from the sign-off figures. The base top's hold in shift mode at FF is −4.48 ps here against
+0.6 ps at sign-off, so the margin of that check depends on the extraction.

To regenerate the views and check them::

    make handoff
    make check-handoff-sdc
    make check-handoff-sdc-fails

Known limits and open items
---------------------------

Each item below stands in the sign-off pending list, the README's open list, or a sign-off
report. None is waived.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Run
   * - The final revision's top misses one slew. The final bank's placement moved the first
       buffer of ``fill_data[226]`` 56 µm inside the partition, so the pin carries 13.8 fF of
       the bank's own wire, and the final bank's timing view allows less slew there than the
       base bank's. Keeping every port's wire whole in the partitions mended the pin, but the
       base top's clock tree then failed port skew, and the change was taken back (run record
       Top-level closure of the base revision, section Repeater bay).
     - ``u_bank3/fill_data[226]`` 176.9 ps at SS against 174.7 ps, in both modes
     - clean run at 50769e1, ``naartjie_tl1``, final
   * - Flat timing of the final revision misses hold at SS in functional mode, from
       ``l2_fill_valid`` to the L2 link's fill clock gate, whose clock arrives 42 ps after the
       flat reference register in ``u_bank2``. It passes at FF and in shift mode. The flat
       timing also notes four pins over the 200 ps slew limit at SS, the data inputs of
       ``u_fill.beat_data[254]`` in each bank.
     - −3.0 ps at SS, +1.8 ps at FF, +2.3 and +1.5 ps in shift mode, port skew 50.2 ps at SS
       against 58.8 ps, slew 204.3 ps at the four pins
     - clean run at 50769e1, flat timing, final
   * - The top's clock tree moves with the partitions' views. Its registers stand in an L in
       the north-west corner, so the tree's branch points fall over the partitions, and the
       padding for the partitions' insertion delay runs inside the same tree for up to 17
       levels. A tree built from a placed trunk closed the final top in trial runs, but left
       the base top one slew over. It is kept on the branch ``top-clock-trunk`` and was not
       run end to end (run record Top-level closure of the base revision, section Clock tree
       of the top).
     - base top port skew 94.9 ps and hold −7.9 ps with the partitions' port wires held
       whole, and with the trunk port skew 26.8 ps and 202 ps at ``link_branch337/A`` against
       200 ps
     - trial runs of the same record
   * - The base top's hold margin in shift mode at FF rests on the extraction. The hand-off's
       timing session, on the flow's own extraction, reads a negative slack where the
       sign-off command passes.
     - +0.6 ps at sign-off, −4.48 ps in the hand-off's session
     - clean run at 50769e1, ``naartjie_tl1``, base
   * - Two mutants survive at the top within the bars of 85% of the full draw and 70% of the
       control draw. The survivor in the draw inverts the window register file's write
       clock, and an earlier draw of the final revision also left counter 9's clock-gate
       enable held at 1. Neither changes anything at the ports. Bench checks inside the design
       caught both, but the sign-off command's design check does not allow a bench to reach
       inside the design, so they were taken out again (run record Bench checks for the
       surviving mutants).
     - caught, top 29 of 30 and 20 of 20 in both revisions, bank 27 of 30 and 19 of 20 (base)
       and 28 of 30 and 19 of 20 (final), hub 29 of 30 and 18 of 20
     - clean run at 50769e1, every level
   * - The top's DRC deck ran on part of the die, and layout against schematic was checked
       by tracing metal to the cells' pins, since the kit has no deck for it. The partitions
       were traced to their pins only.
     - 143 of 713 windows in each revision
     - clean run at 50769e1, ``naartjie_tl1``
   * - The SRAMs have no layout in the kit, timing views at the typical corner only (derated
       10%), and the power that the specification assigns. Every figure that rests on them
       is an estimate.
     - not measured
     - every run
   * - No capture cycle was timed or simulated.
     - not measured
     - none
   * - The skew allowed between the ``clk`` and ``aclk`` pins is not known.
     - not measured, taken as zero in sign-off
     - none
   * - The top's supply pins are stubs at the die edge, and the M9 straps are not declared
       as pins.
     - 0 pin shapes on M9
     - clean run at 50769e1, ``naartjie_tl1``, base

Three items of the clean run at d1dbbd2 have been closed since. The two slews at the hub's L2
fill pins, 219.7 and 204.7 ps against 200 ps, were closed by the repeater bay. In the clean run
at 50769e1 the base top's worst slew is 171.8 ps at ``u_bank3/fill_data[217]`` against
182.2 ps. The flat timing's port skew (65.7 ps at SS) and hold misses (−16.6 ps at SS and
−11.1 ps at FF in functional mode) were closed by the same layout, on which the flat timing
puts the top's port registers 45.5 ps from the mean at SS and meets hold with +8.0 ps at SS and
+5.6 ps at FF (run record Top-level closure of the base revision, section Repeater bay). The
fault of a make rule that stopped ``make signoff`` in its own checks at d1dbbd2 was mended, and
the clean run at 50769e1 ran every step to its end.
