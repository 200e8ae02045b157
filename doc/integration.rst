Naartjie-TL1 integration notes
==============================

Naartjie-TL1 is handed to chip integration as one hardened block, ``naartjie_tl1``, in two
revisions, ``base`` and ``final``, which have the same outline, ports and pin positions. The
ports, registers and ordering rules are given in the Naartjie-TL1 interface, and the design,
floorplan and budgets in the Naartjie-TL1 specification. These notes give what the chip must
provide and what it receives.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Functional mode
     - Shift mode
     - Required of the chip
   * - ``clk``
     - 850 MHz
     - up to 100 MHz
     - the core clock
   * - ``aclk``
     - 425 MHz
     - not used
     - ``clk`` divided by two, with each rising edge at a rising ``clk`` edge at the pins

The block times every path between ``clk`` and ``aclk`` as a synchronous path of one ``clk``
period and has no synchronizer, so the chip's clock tree must deliver the two clocks with
their rising edges aligned at the pins. Any skew between them at the pins comes out of those
paths' slack. The block's timing allows 35 ps of setup uncertainty and 8 ps of hold
uncertainty on each clock. No input of the block is asynchronous.

Resets and sequencing
---------------------

``rst_n`` resets the core and ``aresetn`` the AXI4-Lite front end. Both are synchronous and
active low, so the clocks must run while they are low. ``rst_n`` may change only at ``clk``
edges at which ``aclk`` also rises, and ``aresetn`` only at ``aclk`` edges. Each must stay low
for at least two ``aclk`` cycles. They are independent and may overlap in any way.

The address unit, the filter and the L2 must be reset together with ``rst_n``, because a
core reset drops every quad, request and fill in the cache and restores the L2 request
credits. An AXI4-Lite reset alone leaves the cache running, and drops only the accesses and
responses held in the front end.

At power-up, both resets are held low for their minimum length with both clocks running, and
may then be released in either order. After the release of ``rst_n``, ``au_ready`` rises within
four ``clk`` cycles if the cache is enabled. After the release of ``aresetn`` with ``rst_n``
high, the AXI4-Lite readies rise within two ``aclk`` cycles.

Modes and test
--------------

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
     - every chain shifts one bit at each ``clk`` edge, and ``clk`` also clocks the front end

``test_mode`` and ``scan_en`` are constants in each mode's constraints and are not timed. The
chip changes them only between modes, with ``clk`` stopped, because ``test_mode`` selects the
front end's clock through a plain gate. After shift mode, both resets are applied before
functional use, since the chains leave every register in an arbitrary state.

.. list-table:: Scan chains
   :header-rows: 1

   * - Chains
     - Level
     - Length of each chain
     - Inverting
   * - 0 to 5
     - ``u_hub``
     - not yet measured
     - not yet measured
   * - 6 to 9
     - ``u_bank0``
     - not yet measured
     - not yet measured
   * - 10 to 13
     - ``u_bank1``
     - not yet measured
     - not yet measured
   * - 14 to 17
     - ``u_bank2``
     - not yet measured
     - not yet measured
   * - 18 to 21
     - ``u_bank3``
     - not yet measured
     - not yet measured
   * - 22 to 25
     - the top level
     - not yet measured
     - not yet measured

Chain n runs from ``scan_in[n]`` to ``scan_out[n]``. Every chain holds at most 1,500
flip-flops. The lengths are filled in for the netlist that is handed over.

Timing at the ports
-------------------

The port budgets are those of the specification's section Budgets, counted from the mean
clock arrival at the block's registers. The constraints take every input as driven by a
``BUFx2_ASAP7_75t_R``, load every output with 10 fF, and limit every slew to 200 ps. In
functional mode the AXI4-Lite ports and both resets are timed against ``aclk``, and every
other port against ``clk``. In shift mode every port is timed against ``clk``, and the
block takes at most 40% of the 10 ns period on each input and output path.

Power and physical
------------------

The block has one supply, VDD, and one ground, VSS. The chip connects to the block's M8 and
M9 mesh. The block's static IR-drop budget is 3% per rail, counted from that mesh, of which
the top level takes 2% and each partition 1%. The chip's drop up to the mesh is outside it.

The top's drop analysis assumes the package's bumps of the specification's section Power
grid: one bump for each rail every 43.2 µm along every eighth M9 strap of its net (M9 straps
1.7 µm wide at a 5.4 µm pitch, the first VSS strap at x = 3.2 µm), the rails' rows 21.6 µm
apart (VDD rows from y = 20.0 µm, VSS rows from y = 41.6 µm), 35 bumps a rail, each with a
16 µm pad that lands on every M9 strap of its net beneath it. At the workload's 283 mW
(TT, commit fa3801f) that is about 12 mA a bump on average. A chip whose bumps fall elsewhere
must repeat the analysis.

The outline is about 4:3 and is fixed at RTL freeze. The block routes signals on M1 to M7 and
power on M8 and M9, so no chip wire crosses it. The pin sides are those of the
specification's section Floorplan. Both revisions keep every pin in the same place, which a
project script checks at every level.

Revisions
---------

The revision is read in ``CONFIG.SECTORED``. In the base revision every L2 request asks for a
whole line, and in the final revision for exactly one sector, so the L2 that the chip pairs
with the block must answer the revision that it receives.

Hand-off views
--------------

``make handoff-LEVEL-REVISION`` copies the views of one level, built from its routed layout,
into ``build/handoff/LEVEL-REVISION/``; ``make handoff`` does so for every level of the base
revision. The corners are SS, TT and FF.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Corners or modes
     - Source
   * - GDS
     - ``LEVEL.gds``
     - none
     - the final DEF streamed by KLayout with the cells' layouts; the top's holds the
       partitions' layouts; the SRAM macros have no layout in the kit and stay empty cells
   * - LEF
     - ``LEVEL.lef``
     - none
     - the abstract of the final database, occupied layers obstructed
   * - Liberty
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - SS, TT, FF
     - the timing model of the final database on its extracted wires, one corner a session,
       from constraints without the input drivers
   * - Netlist, with scan
     - ``LEVEL.v``
     - none
     - the final database without fill and tap cells
   * - SPEF
     - ``LEVEL.spef``
     - the kit's one set of extraction rules, which serves every corner
     - extraction of the final database
   * - SDC
     - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - ``func``, ``shift``
     - the files in ``constraints/``

The synthesized netlist of each level is ``build/LEVEL-REVISION/synth/synth.v``, from
``make synth-LEVEL-REVISION``. Only the base revision has routed layouts; the final
revision's views are not built.
