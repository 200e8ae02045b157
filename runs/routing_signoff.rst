Routing to GDS and the first sign-off runs
=========================================

Every level of the base revision was taken from its netlist through the clock tree, global
route, detailed route, an ECO stage on the routed layout and fill to GDS (``make signoff``
runs the same steps), and then through the sign-off command. This record gives what each run
found and what changed because of it, in the order of the runs. Figures are at SS for setup
and FF for hold, with 5% derates and 35 ps (setup) and 8 ps (hold) of uncertainty.

Stages
------

After the clock tree, the flow loads SS and FF together, so that setup is repaired at SS and
hold at FF. Global routing repairs slews, setup and hold on its own parasitics and routes the
moved nets again. The ECO stage extracts the routed wires, repairs on them, legalises the new
cells and routes every signal net again, then extracts once more and repairs the slews of the
new wires in a second round. The final stage fills every row, extracts, and writes the
database, the DEF, the netlist and the SPEF; KLayout streams the GDS. Each partition's
abstract and its timing view at each corner come from the final database, one corner a
session, from constraints without the input drivers.

Findings
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Found
     - Change
   * - Bank, first detailed route
     - One spacing marker on M4 between two data SRAMs whose backs stood 20 nm apart
     - The pairs stand 1 µm apart
   * - Partitions, first final stage
     - Hold −31.6 ps (hub) and −48.2 ps (bank) at input ports: the port budgets' reference
       register had been picked with no wires loaded
     - The constraints are read again once the tree and wires are in place
   * - Bank, first sign-off
     - Slews of 0.61 ns on the scan-enable tree, hidden from repair by the functional case
       analysis; eleven ports met logic with no buffer
     - The layout leaves ``scan_en`` free; every port gets a buffer
   * - Bank, first sign-off
     - Static drop 2.1% at a tag SRAM, with one M5 strap of each net across it (limit 1%)
     - SRAMs get M5 straps at 1.08 µm; the drop fell to 0.77%
   * - Bank, first sign-off
     - Gate-level runs from all ones and from a random start failed at the first edge: the
       hub's assertions judged the bank's outputs before reset had acted
     - The hub's checks wait for the port's reset as the bank's do (RTL, assertions only)
   * - Hub, first sign-off
     - The RTL check found the second window register file only in the netlist: its outputs
       were unread, so the RTL's own elaboration dropped it
     - The window entry is split between the two register files (RTL)
   * - Hub, second sign-off
     - Two slews of 207 ps against 200 on a port's hold cell and the cell that it drives;
       sign-off derates slews by 5%
     - The layout works to 180 ps
   * - Hub, third sign-off
     - Two slews of 270 ps on a hold cell that the ECO stage had added with no wire on it yet
     - The ECO stage repairs slews again on the new wires and routes again where it changed
       a cell
   * - Top, first clock tree
     - The strips' registers balanced to the partitions' insertion delay (about 600 ps), and
       the front end's ``aclk`` registers 420 ps earlier
     - A buffer chain after the test clock mux delays the front end's tree; it is balanced at
       the tree and again in the ECO stage, within 3 ps of ``clk`` at SS and at FF
   * - Top, first detailed route
     - 59 markers: end-of-line spacing between the west edge pins on M4 and the via stacks of
       an M5 strap 0.3 µm from the edge, and shorts where channel M6 straps ended on the hub's
       edge beside its pins
     - The first M5 strap stands 1.5 µm in; channel straps stop 1 µm short of a partition
   * - Top, second detailed route
     - 11 markers between the south edge pins on M3 and the first rail's via stacks
     - The top's rows stop four rows short of the north and south edges; no marker since
   * - Top, first final stage
     - Registers up to 100 ps off their estimated arrival after routing: the tree had been
       built against clock wires estimated on M5, while its long wires route on M6 and M7
     - The top estimates clock wires on M6; an ECO stage balances and repairs on extracted
       wires
   * - Top, flat timing
     - In shift mode the front end's tree came 400 ps after ``clk``'s: the mux's test input
       had been balanced as a leaf of ``clk``'s tree
     - The mux takes ``clk`` at the root
   * - Flat timing of the routed top
     - Slews up to 362 ps at the banks' inputs from the hub and 333 ps at the hub's outputs:
       the partitions' output drivers had been sized for 10 fF. In shift mode, setup missed by
       up to 337 ps on paths from ``rst_n`` and ``aresetn`` through gates to the ready outputs,
       since inputs took 40% and outputs 60% of the shift period
     - Partition outputs drive 30 fF; the top's outputs leave half the shift period
   * - Hub, sign-off after that
     - Slews of 203 ps at a port's hold cell: hold repair had turned port buffers into
       HB1xp67 delay cells, which no later repair mended
     - Layout repair keeps to the cells that synthesis may use, without the platform's
       smallest sizes
   * - Top, first sign-off
     - A lockup latch not allowed; 11,777 crossings between ``aclk`` and ``clk`` unlisted;
       slews of up to 279 ps on the L2 link's wires across the west street, and the hub's pins
       held to 180 ps by its views; static drop 11.0% (VDD) and 10.2% (VSS) at the east banks,
       against 2%
     - The latch is allowed and the clocks declared related; the L2 fill registers take
       SDFHx4 and the hub's L2 request outputs drive 60 fF; views carry the constraints' own
       200 ps; the top's M7 straps stand twice and its M8 and M9 straps four times as dense
   * - Top, final stages
     - ``rst_n`` gates ``l2_req_valid`` in the same cycle, as the interface asks, so that path
       runs from an ``aclk``-timed input (294 ps) to a ``clk``-timed output (650 ps); with
       600 ps of insertion derated 5% on each side it must fit between FF hold and SS setup
       in a window of a few ps
     - The ECO stage fits the path's cells by size and threshold, and the final stage by
       threshold alone

Design-review runs
------------------

From the global routes of the layouts at commit de07fe3 (partitions) and the top built on them.
Use is in gcell tracks summed over the region or cut, before the detailed route, which left no
marker at any level.

.. list-table::
   :header-rows: 1

   * - Review item
     - Region
     - Tracks used of those available
     - Overflow
   * - West street, which the L2 link crosses (B1)
     - ``naartjie_tl1``, between banks 0 and 1, west strip to hub
     - M2 44,558 of 61,180; M4 35,910 of 49,237; M6 27,209 of 37,075; M3, M5, M7 under 37%
     - none on any layer
   * - South strip, where the filter's data leave (B3)
     - ``naartjie_tl1``, the whole die below the partitions
     - at most 42% on every layer (M2 58,781 of 141,510)
     - none on any layer
   * - The hub's narrowest horizontal cut (B4)
     - ``tl1_hub`` at y = 149.9 µm, 16.0 µm free beside the window register files
     - M3 763 of 969; M5 450 of 727
     - none
   * - The hub's busiest horizontal cut
     - ``tl1_hub`` at y = 121.4 µm
     - M3 884 of 969; M5 637 of 727
     - 4 tracks on M3 and 3 on M5, cleared by the detailed route

Sign-off runs of the partitions
-------------------------------

The last whole runs of the sign-off command on the partitions, both modes and three corners,
on the layouts of commit c6d9c6a (``make signoff`` steps; the partitions' layouts are the same
as at commit de07fe3 for the bank and a75daff for the hub). Excerpts of the command's report:

.. code-block:: text

   SIGNOFF PASS tl1_bank-base: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   figures: synth_cells=15076 die_area_um2=12071 core_area_um2=11579 cell_area_um2=3458.6
     wire_length_um=1.9592e+05 power_mw=64.08 period_ns=1.176 setup_slack_ns=0.04535
     hold_slack_ns=0.007622 timed_endpoints=22558

   SIGNOFF PASS tl1_hub-base: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   figures: synth_cells=15173 die_area_um2=7291.3 core_area_um2=6768 cell_area_um2=4150.4
     wire_length_um=2.0999e+05 power_mw=24.27 period_ns=1.176 setup_slack_ns=0.1374
     hold_slack_ns=0.009378 timed_endpoints=29898

.. list-table:: Further figures from the reports
   :header-rows: 1

   * - Figure
     - ``tl1_bank``
     - ``tl1_hub``
   * - Setup slack, shift mode at SS (ns)
     - 3.609
     - 3.667
   * - Clock insertion at SS, skew, slew at the pins
     - 272 ps, 51 ps, 27 ps
     - 242 ps, 24 ps, 32 ps
   * - Skew at the port registers
     - 29 ps
     - 14 ps
   * - Static drop (limit 1%)
     - 0.74%
     - 0.59%
   * - Power, of which the SRAMs'
     - 64.1 mW, 59.4 mW
     - 24.3 mW, 15.4 mW
   * - Router markers, DRC markers judged
     - 0, 0
     - 0, 0
   * - Utilization as the command counts it (cells, taps and macros over the core)
     - 81.4%
     - 69.2%

Sign-off run of the top
-----------------------

The whole run of the sign-off command on the top, on the layouts and configuration of commit
fa3801f, with the partitions' reports of the runs above. A run at the commit before it, whose
pending list did not yet hold the two items, ended SIGNOFF FAIL on the same two checks with
the same figures. Excerpt:

.. code-block:: text

   SIGNOFF OPEN naartjie_tl1-base (not signed off): 27 passed; open: ir, electrical;
     not applicable: frozen, antenna, rebuilt, faults, record
   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 2.9016 % (at most 2), 20.3 mV at u_bank0 (70.642, 167.436)
           fail drop/VSS: 2.6526 % (at most 2), 18.6 mV at u_bank3 (245.528, 59.372)
   OPEN  electrical   13 of 19 items passed
           fail slew/func/SS: 3 pins over; worst u_l2_link.fill_data_q[22]$_DFF_P_/SI 0.3549 ns
   PASS  drc          3 of 3 items passed (the deck ran on 143 of the die's 713 windows)
   PASS  lvs          7 of 7 items passed
   PASS  levels       2 of 2 items passed
   figures: synth_cells=4229 die_area_um2=69942 core_area_um2=69282 cell_area_um2=1437.8
     wire_length_um=1.7967e+05 power_mw=283.45 period_ns=1.176 setup_slack_ns=0.014664
     hold_slack_ns=0.013883 timed_endpoints=10988

The top's clock insertion is 556 ps at SS, with 49 ps of skew, 29.6 ps at the port registers
and 29 ps of slew at the pins; shift mode has 642 ps of setup slack. Its power, 283.4 mW,
counts each bank with the 64.08 mW and the hub with the 24.27 mW of their own runs. The two
open items stand in the sign-off pending list: the drop needs a finer bump pitch or wider M8
and M9 straps on this kit's 0.4 ohm a square, and the one long net comes from the top's cells
being placed in three strips, which put a counter register's repeater in the south strip and
its adder in the north strip; the ECO stage's slew repair left that net unchanged. The
earlier runs of the top (the findings above) failed also structure, crossings and a wider
electrical list, which the changes in the findings table cleared.

Flat timing
-----------

``make flat-timing`` reads the routed netlists and parasitics of the top and of every
partition copy into OpenSTA, and times the whole design in both modes at SS and FF. On the
layouts of commit fa3801f (ps):

.. list-table::
   :header-rows: 1

   * - Run
     - Clock
     - Setup WNS
     - Hold WNS
     - Insertion min / mean / max
     - Port skew (bound 58.8)
   * - func SS
     - clk
     - +27.7
     - +12.1
     - 465.7 / 514.1 / 563.0
     - 65.1
   * - func SS
     - aclk
     - +275.9
     - +47.5
     - 539.0 / 540.4 / 542.0
     - 1.6
   * - func FF
     - clk
     - +116.1
     - +0.2
     - 246.0 / 280.1 / 317.5
     - 45.5
   * - func FF
     - aclk
     - +416.5
     - +17.1
     - 288.2 / 289.5 / 290.8
     - 1.4
   * - shift SS
     - clk
     - +649.5
     - +14.7
     - 465.7 / 514.2 / 563.0
     - 65.0
   * - shift FF
     - clk
     - +804.0
     - +0.3
     - 246.0 / 279.9 / 317.5
     - 45.5

Slack across every partition boundary is at least +73.0 ps for setup and +22.1 ps for hold.
The check fails on port skew: at SS one of the 1,952 port registers of ``clk``, counted with
the partitions' registers, lies 65.1 ps from their mean, against 5% of the period. The
sign-off command counts the top's own registers only and reads 29.6 ps. Two pins exceed the
slew limit, the net of the sign-off run's electrical failure; 330 of the drivers have no
parasitics in the flat run. The miss stands in the sign-off pending list as a row of the
project's own.
