Spare cells and the metal-only change eco1
==========================================

Release 1.1 held no spare cells, so a late change would have needed every mask again. This
record covers the spare cells designed into every level of both revisions, the layout of that
design (the frozen design of the change), and the late change eco1 (``CTRL.FREEZE`` and
``CONFIG.METAL_REVISION``) made in metal on the final top's spares. The runs named
"development" ran on the working build in the order below, each with 8 layout threads. The
clean run is one ``make signoff`` of a fresh clone with an empty build folder.

Spare cells
-----------

The spares are inserted after the first global placement by ``flow/lib/spares.tcl``, one
cluster in each square of the level's grid that holds ten logic cells or more (specification,
Spare cells). The first development layouts used tie cells of 16 loads and a top pitch of
60 µm. Three changes followed from the first trials of the change:

- The final bank read −0.5 ps of hold at sign-off (``slack`` only, FF, from
  ``u_set_state.line_seq[551]`` to ``u_fill.beat_data[226]/SI``), where the flow had repaired
  hold to 5 ps and read 0.55 ps on its own extraction. The bank's hold margin went to 10 ps, and
  the same check then read +8.7 ps.
- With tie cells of 16 loads, taking a spare's input off its tie redrew a tie net of up to 16
  pins across its cluster, and the change's route in the top's west strip kept 483 markers.
  With four loads a tie cell the same route kept 196, so every level now ties four inputs to a
  tie cell.
- At a top pitch of 60 µm only one square beside the register file was large, and the change's
  gates for the counters in the west strip came from clusters 10 to 40 µm away. At 40 µm three
  squares take the larger mix. The larger mix gained AND3, NAND3, two more AND2 and five AO31
  gates once the change was mapped onto the counters' event terms (section Attempts).

.. list-table:: Spares of the frozen design, development layout (floorplan check and final stage)
   :header-rows: 1

   * - Level
     - Clusters
     - Cells (scan flip-flops)
     - Area
     - Farthest logic cell
     - Utilization with spares (without), base / final
   * - ``tl1_bank``
     - 12
     - 276 (12)
     - 24.1 µm²
     - 31.0 µm
     - 52.40% (51.97%) / 55.90% (55.47%)
   * - ``tl1_hub``
     - 26
     - 598 (26)
     - 52.3 µm²
     - 20.3 µm
     - 52.75% (51.92%)
   * - ``naartjie_tl1``
     - 9, 3 of them large
     - 366 (12)
     - 32.8 µm²
     - 120.1 µm
     - −

The change
----------

``scripts/eco/plan_eco1.py`` reads the frozen final top's DEF and the kit's Liberty, and
simulates the netlist in 64-bit words from its registers and ports, three times with
different biases on the address and reset registers. A tap is a net whose values equal those
of its target function on every pattern, such as the CTRL write (the write is performed, its
address is 0 and byte 0 is enabled) or the CONFIG read decode. Each counter's clock gate enable
was checked to be the inverse of one AND4 of the no-forced-update term and the three inverted
event bits. The plan takes for each gate the nearest free spare of its kind, and writes the
connections as Tcl for ``flow/metal_eco.tcl``. That stage connects the spares on the routed
database, holds every net wired above the free layers as special wires, and routes the changed
nets with ``global_route -start_incremental`` and ``-end_incremental`` and ``detailed_route``.
``scripts/eco/splice_def.py`` puts the held nets back as the frozen DEF had them, and
``flow/metal_eco_final.tcl`` extracts, times and writes the changed top.

Attempts
--------

.. list-table:: Routing and mapping of the change, development runs on the frozen design
   :header-rows: 1

   * - Attempt
     - Free layers
     - Result
   * - Every net but the changed ones held as special wires, in a session from the DEF
     - M2 to M4
     - 483 router markers, 196 with tie cells of four loads, 87 after four calls of the router;
       shorts in the west strip at y 170 to 190 µm, where the counters' clock gates stand. Not
       closed.
   * - Only the nets wired above M4 held, incremental route; an AOI21 on each gate enable
     - M1 to M4
     - 0 markers; setup −167.8 ps in the flow at the counters' gate enables, −97.7 ps once the
       taps came from within 40 µm. The enables' forced-update nets run on M5 to M7 for most
       counters, so the taps were copies far from the gates.
   * - The same
     - M1 to M5
     - 0 markers; setup −104.2 ps in the flow
   * - An AO31 on each counter's event term where its event bits' nets lie on the free layers,
       an AOI21 elsewhere
     - M1 to M6
     - 0 markers; setup −36.9 ps in the flow and −37.5 ps at sign-off (``slack``), five
       counters on AOI21; the FREEZE net read 0.383 ns of slew
   * - An AO31 on every counter's event term
     - M1 to M7
     - 0 markers; setup +7.1 ps at sign-off, slews up to 0.238 ns on the FREEZE wires
   * - FREEZE to each far cluster on a wire of its own from a buffer beside the register; the
       register named as synthesis names it; the shortest chain; inverted copies beside their
       sources
     - M1 to M7
     - 0 markers; setup +9.7 ps and hold +10.6 ps at sign-off (``slack``, ``electrical``,
       ``frozen``, ``equiv``, ``rtl``, ``clocks``, ``constrained`` all passing)

The first equivalence runs on the change failed: 578 of 1,167 registers differed, because the
checks did not pair the spare flip-flop with the RTL's ``freeze_q``, and read data bit 20
differed because a tap for the CONFIG decode equalled it only under the first bias. The spare
now takes the patched netlist's register name, which the frozen check reads as one clock-tree
sink removed and one added (its ``except`` entry), and the plan's three biased simulations
told the taps apart. The floorplan check failed on scan balance (293 against 291 flip-flops)
while the register joined the nearest chain; it joins the shortest chain, whose nearest
flip-flop stands on the earlier clock of a counter's gated leaf, and two spare buffers on the
register's scan input took its hold from −9.2 ps to +8.5 ps in the flow.

The change was therefore routed with M1 to M7 free and the base layers, M8 and M9 with V7 to
V9 held; the masks show that it redrew M2 to M7 and V1 to V6 (section Masks). The aim of
holding M5 and above was missed: the counters' event and forced-update nets, which the change
must tap or take a pin off, run on M5 to M7 across the register file's strip.

Clean run
---------

One ``make signoff`` of a fresh clone of commit 4ba898e, with an empty build folder and
8 layout threads, built both revisions with their spares, then eco1 on the final top, and gave
``SIGNOFF PASS`` at all seven runs. It ended with exit status 0 after 7,580 s. Every own check passed (``build/signoff.failed`` stayed
empty): for each revision and for eco1 the four-state run, the scan shift through all 26
chains, the floorplan and utilization check, the SLVT share and flat timing in both modes at SS
and FF, then the pin checks, the mask comparison of eco1, the hand-off with eco1's views and
its constraints comparison, and every own check's failing case. The final top's DEF in the
clean run is byte for byte the one of the development build (SHA-256 ``edadab0758fa1e81...``),
and so is the plan of eco1.

.. list-table:: Sign-off of release 1.1 (clean run at 7bd481a) and of the frozen design with spares (clean run at 4ba898e)
   :header-rows: 1

   * - Level
     - Setup (ps)
     - Hold (ps)
     - Power (mW)
     - Leakage (µW)
     - Placed cells
     - Cell area (µm²)
   * - ``tl1_bank`` base
     - +109.1 / +119.4
     - +8.3 / +8.8
     - 64.2 / 64.2
     - 1,038.9 / 1,045.3
     - 21,761 / 22,499
     - 3,563.8 / 3,586.6
   * - ``tl1_hub`` base
     - +102.1 / +82.8
     - +6.7 / +7.6
     - 24.4 / 24.5
     - 265.2 / 266.2
     - 26,485 / 27,056
     - 4,284.4 / 4,334.4
   * - ``naartjie_tl1`` base
     - +19.2 / +7.8
     - +15.5 / +12.3
     - 285.0 / 284.9
     - 14.6 / 14.8
     - 12,791 / 12,866
     - 1,507.7 / 1,533.2
   * - ``tl1_bank`` final
     - +105.7 / +102.8
     - +6.6 / +8.7
     - 64.5 / 64.6
     - 1,044.1 / 1,043.5
     - 22,845 / 23,783
     - 3,703.7 / 3,792.9
   * - ``tl1_hub`` final
     - +102.1 / +82.8
     - +6.7 / +7.6
     - 24.9 / 25.0
     - 265.1 / 266.2
     - 26,485 / 27,056
     - 4,284.4 / 4,334.4
   * - ``naartjie_tl1`` final
     - 0.0 at a borrowing latch / +13.1
     - +15.4 / +13.4
     - 286.7 / 287.1
     - 17.7 / 16.0
     - 13,221 / 13,681
     - 1,542.0 / 1,577.9
   * - ``naartjie_tl1`` eco1
     - − / +9.7
     - − / +10.6
     - − / 287.1
     - − / 16.0
     - − / 13,681
     - − / 1,577.9

Utilization after scan, as the floorplan check reads it, went from 51.97% to 52.40% in the
base bank, from 55.47% to 55.90% in the final bank (limit 56%), and from 51.92% to 52.75% in
the hub; the spares account for 0.43, 0.43 and 0.83 points. The hub's setup slack fell by
19 ps with the spares placed in its narrow core, and the base top's by 11 ps; the final top no
longer ends its worst path at the borrowing lockup latch. Power and leakage moved by under 1%,
and the final top's leakage fell where the layout chose other cells.

Release runs
------------

``make release`` on the clean run's build ran the sign-off command with ``--release`` on every
level of both revisions and on eco1, against the figures that the clean run recorded in
``runs/signoff.csv``: ``SIGNOFF PASS`` at all seven, and ``make release`` ended with exit
status 0 after 4,549 s.

.. code-block:: text

   SIGNOFF PASS tl1_bank-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tl1_hub-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS naartjie_tl1-base: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS tl1_bank-final: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tl1_hub-final: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS naartjie_tl1-final: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS naartjie_tl1-eco1: 31 passed; not applicable: antenna, rebuilt, faults

The patch
---------

``runs/eco1/plan.tsv``, ``runs/eco1/plan.tcl`` and ``runs/eco1/nets.txt`` are the table,
connections and changed nets of the clean make signoff at d086f62, as ``scripts/eco/plan_eco1.py``
and ``flow/metal_eco.tcl`` wrote them on that run's final top. The table names each spare used
and its function. Its row for the FREEZE register gives the chain's old scan input;
``plan.tcl`` connects the register's scan input through the two buffers, and the chain's next
flip-flop to the output of the buffer beside the register. The plan made 137 connections and
26 new nets, and the stage changed 116 nets, of which 90 were drawn anew and 26 kept their wires
and gained a branch.

.. list-table:: Spares used by eco1 (the clean run's plan)
   :header-rows: 1

   * - Spare
     - Cell
     - Function
     - Connections
   * - ``spare_c003_bufx2_0``
     - BUFx2
     - FREEZE, inverted, to the clusters
     - ``A=eco1_freeze_q``, ``Y=eco1_freeze_n``
   * - ``spare_c003_invx1_0``
     - INVx1
     - FREEZE
     - ``A=eco1_freeze_n``, ``Y=eco1_freeze``
   * - ``spare_c003_ao22x1_0``
     - AO22x1
     - written ? write_data[3] : FREEZE
     - ``A1=net5299``, ``A2=_03696_``, ``B1=_05700_``, ``B2=eco1_freeze``, ``Y=eco1_freeze_next_chosen``
   * - ``spare_c003_and2x2_2``
     - AND2x2
     - FREEZE cleared in reset
     - ``A=_05516_``, ``B=eco1_freeze_next_chosen``, ``Y=eco1_freeze_next``
   * - ``spare_c003_ao31x2_4``
     - AO31x2
     - counter 0: no event, or FREEZE
     - ``A1=net2412``, ``A2=net1650``, ``A3=net4806``, ``B=eco1_freeze``, ``Y=eco1_no_event_or_freeze_0``
   * - ``spare_c003_bufx2_1``
     - BUFx2
     - FREEZE, inverted, to cluster c005
     - ``A=eco1_freeze_q``, ``Y=eco1_freeze_n_c005``
   * - ``spare_c005_invx1_2``
     - INVx1
     - FREEZE
     - ``A=eco1_freeze_n_c005``, ``Y=eco1_freeze_c005``
   * - ``spare_c005_ao31x2_1``
     - AO31x2
     - counter 1: no event, or FREEZE
     - ``A1=net5099``, ``A2=net1654``, ``A3=net5100``, ``B=eco1_freeze_c005``, ``Y=eco1_no_event_or_freeze_1``
   * - ``spare_c005_ao31x2_0``
     - AO31x2
     - counter 2: no event, or FREEZE
     - ``A1=net5102``, ``A2=net4753``, ``A3=net4754``, ``B=eco1_freeze_c005``, ``Y=eco1_no_event_or_freeze_2``
   * - ``spare_c005_ao31x2_2``
     - AO31x2
     - counter 3: no event, or FREEZE
     - ``A1=net4755``, ``A2=net4756``, ``A3=net5103``, ``B=eco1_freeze_c005``, ``Y=eco1_no_event_or_freeze_3``
   * - ``spare_c002_bufx2_0``
     - BUFx2
     - FREEZE, inverted, repeated in cluster c002
     - ``A=eco1_freeze_n``, ``Y=eco1_freeze_n_c002``
   * - ``spare_c002_invx1_0``
     - INVx1
     - FREEZE
     - ``A=eco1_freeze_n_c002``, ``Y=eco1_freeze_c002``
   * - ``spare_c002_ao31x2_3``
     - AO31x2
     - counter 4: no event, or FREEZE
     - ``A1=net4102``, ``A2=net7546``, ``A3=net4111``, ``B=eco1_freeze_c002``, ``Y=eco1_no_event_or_freeze_4``
   * - ``spare_c002_ao31x2_1``
     - AO31x2
     - counter 5: no event, or FREEZE
     - ``A1=net2383``, ``A2=net6378``, ``A3=net4497``, ``B=eco1_freeze_c002``, ``Y=eco1_no_event_or_freeze_5``
   * - ``spare_c002_ao31x2_2``
     - AO31x2
     - counter 6: no event, or FREEZE
     - ``A1=net6655``, ``A2=net1657``, ``A3=net7190``, ``B=eco1_freeze_c002``, ``Y=eco1_no_event_or_freeze_6``
   * - ``spare_c002_ao31x2_0``
     - AO31x2
     - counter 7: no event, or FREEZE
     - ``A1=net7373``, ``A2=net1659``, ``A3=net4499``, ``B=eco1_freeze_c002``, ``Y=eco1_no_event_or_freeze_7``
   * - ``spare_c003_ao31x2_2``
     - AO31x2
     - counter 8: no event, or FREEZE
     - ``A1=net1660``, ``A2=net1661``, ``A3=net1662``, ``B=eco1_freeze``, ``Y=eco1_no_event_or_freeze_8``
   * - ``spare_c005_ao31x2_3``
     - AO31x2
     - counter 9: no event, or FREEZE
     - ``A1=net4760``, ``A2=net5109``, ``A3=net5110``, ``B=eco1_freeze_c005``, ``Y=eco1_no_event_or_freeze_9``
   * - ``spare_c002_ao31x2_4``
     - AO31x2
     - counter 10: no event, or FREEZE
     - ``A1=net2027``, ``A2=net9664``, ``A3=net4080``, ``B=eco1_freeze_c002``, ``Y=eco1_no_event_or_freeze_10``
   * - ``spare_c003_ao31x2_0``
     - AO31x2
     - counter 11: no event, or FREEZE
     - ``A1=net9615``, ``A2=net4085``, ``A3=net5112``, ``B=eco1_freeze``, ``Y=eco1_no_event_or_freeze_11``
   * - ``spare_c002_nor2x1_1``
     - NOR2x1
     - CTRL read and FREEZE
     - ``A=net1905``, ``B=eco1_freeze_n_c002``, ``Y=eco1_read_freeze``
   * - ``spare_c002_ao21x1_2``
     - AO21x1
     - read data bit 3 with the new field
     - ``A1=net2214``, ``A2=eco1_read_freeze``, ``B=_03339_``, ``Y=eco1_read_data_3``
   * - ``spare_c002_ao21x1_1``
     - AO21x1
     - read data bit 20 with the new field
     - ``A1=net2214``, ``A2=_03354_``, ``B=_03474_``, ``Y=eco1_read_data_20``
   * - ``spare_c005_bufx2_1``
     - BUFx2
     - scan path delay from the earlier clock of a gated leaf
     - ``A=net4700``, ``Y=eco1_freeze_scan_0``
   * - ``spare_c005_bufx2_0``
     - BUFx2
     - scan path delay from the earlier clock of a gated leaf
     - ``A=eco1_freeze_scan_0``, ``Y=eco1_freeze_scan_1``
   * - ``spare_c003_sdfhx1_0``
     - SDFHx1
     - FREEZE register, on the scan chain before ``u_register_file.g_counter[4].u_counter.count_q[29]$_SDFF_PP0_``
     - ``D=eco1_freeze_next``, ``SI=eco1_freeze_scan_1`` (from ``net4700`` through the two buffers), ``QN=eco1_freeze_q``

The sign-off command's frozen check read ``cells_added`` 1, ``cells_removed`` 1,
``cells_resized`` 0, ``cells_moved`` 0 and ``nets_rerouted`` 230. The one cell added and
removed is the FREEZE register's spare under its new name: the ``base_layers`` item, which
compares the cells and their places, passed, and the placed cells are 13,681 in the final top
and in eco1. ``nets_rerouted`` counts the 115 nets that the change touched and the free-layer
nets that the router moved to make way.

Masks
-----

``make check-masks-eco1`` compares the final top's GDS with eco1's, layer by layer, with
``scripts/eco/compare_layers.py``. Its failing case, ``make check-eco-compare-fails``, moves an
M5 strap in a generated pair and fails as it must.

::

   layer    name             frozen      xor_um2  region of difference (um)
   20/0     M2               no         5.728932  (0.580 164.268) (77.063 226.314)
   21/0     V1               no         0.102060  (1.908 166.698) (73.476 226.314)
   25/0     V2               no         0.322704  (1.368 164.268) (77.058 226.314)
   30/0     M3               no         8.372322  (0.684 164.263) (77.058 226.319)
   35/0     V3               no         0.315360  (0.684 166.656) (76.446 224.712)
   40/0     M4               no        15.340632  (0.565 164.832) (78.793 227.832)
   45/0     V4               no         0.290304  (0.576 164.832) (78.744 227.832)
   50/0     M5               no        14.024232  (0.576 164.821) (78.744 228.652)
   55/0     V5               no         0.235776  (0.576 167.552) (78.744 228.640)
   60/0     M6               no        12.843040  (0.181 167.552) (78.755 228.640)
   65/0     V6               no         0.215040  (0.192 167.552) (77.472 228.640)
   70/0     M7               no         7.365984  (0.192 167.541) (77.472 228.651)
   figure compare_layers layers 50 differing 12 frozen 25
   PASS compare_layers: every frozen layer unchanged (25 of 50)

Only M2 to M7 and V1 to V6 differ, all within the register file's corner of the top, x 0.2 to
78.8 µm and y 164 to 229 µm. M1, every base layer, and M8, M9 and V7 to V9 are unchanged.

Timing before and after
-----------------------

.. list-table:: Worst slack of the final top and of eco1 at sign-off (ps)
   :header-rows: 1

   * - Mode, corner
     - Setup, final
     - Setup, eco1
     - Hold, final
     - Hold, eco1
   * - func, SS
     - +13.1
     - +9.7
     - +32.2
     - +31.6
   * - func, FF
     - +126.2
     - +126.8
     - +13.4
     - +10.6
   * - shift, SS
     - +652.1
     - +652.7
     - +32.2
     - +31.6
   * - shift, FF
     - +790.0
     - +790.1
     - +13.4
     - +10.6

Flat timing of eco1 with the final partitions' netlists and parasitics read setup +12.0 ps and
hold +7.4 ps at FF and +30.8 ps at SS, port skew 33.8 ps at SS against 58.8, and no pin over a
slew, capacitance or fanout limit, against +13.8 ps, +7.4 ps, +30.8 ps and 34.3 ps for the
final revision.

Frozen table against the masks
------------------------------

The frozen table of release 1.2 held V7 to V9, M8, M9 and Pad, although the mask comparison
finds M1 unchanged as well, and its ``except`` entry ``spare_c*_sdfhx1_*`` let a change of any
spare flip-flop of the top through. The table now holds M1 too, and its ``except`` names only
``spare_c003_sdfhx1_0``, the spare that became the FREEZE register, and that register's name in
the patched netlist, ``u_register_file.freeze_q$_SDFFE_PP0P_``. The sign-off command ran with
``--only frozen`` on the same layout of eco1 (routed DEF SHA-256 ``85989f1c87135d5c...``):

::

   pass clock_tree: 0 changes
   fail layer/M1: 129 changes: _00263_ (VIA12 new at 11.205 221.589), _00734_ (VIA12 gone from 26.919 220.473), _00741_ (VIA12 new at 47.493 220.275), _00745_ (VIA12 gone from 8.775 169.641), _00749_ (VIA12 new at 8.451 170.865) and 124 more
   pass layer/V7: 0 changes
   pass listed: 0 frozen.except names that match no change
   note: clock_tree: frozen.except allows 2 changes
   figures: cells_added=1 cells_removed=1 cells_resized=0 cells_moved=0 nets_rerouted=230

Every change on M1 is an M1 to M2 via. Neither DEF holds an M1 wire in its nets, and between
the two the change's route added 199 vias ``VIA12`` and took away 188, on the change's 115 nets
and on 27 nets that the router moved. Each lands on a cell's M1 pin, and its M1 shape
(0.018 by 0.022 µm) lies within the pin, so the M1 mask is equal while the layout's M1 layer is
not. A spare's pins are on M1, so no change on the spares can connect one without such a via.
The item stands in ``tb/pending`` with its figure and cause, and the table keeps M1. A whole
run of the sign-off command on eco1 with the new table, on the same build, ended in 1,817 s:

::

   SIGNOFF OPEN naartjie_tl1-eco1 (not signed off): 30 passed; open: frozen; not applicable: antenna, rebuilt, faults

Setup (+9.7 ps) and hold (+10.6 ps) read as in the clean run.

.. list-table:: eco1's frozen check before and after
   :header-rows: 1

   * - Table
     - ``except``
     - ``layers``
     - Result
   * - Release 1.2
     - ``spare_c*_sdfhx1_*``, ``u_register_file.freeze_q$*``
     - V7, M8, V8, M9, V9, Pad
     - pass
   * - Now
     - ``spare_c003_sdfhx1_0``, ``u_register_file.freeze_q$_SDFFE_PP0P_``
     - M1, V7, M8, V8, M9, V9, Pad
     - open, ``layer/M1`` 129 changes

Spares counted by their connections
-----------------------------------

The floorplan check and the SLVT share counted every cell named ``spare_`` as a spare, so
eco1's reports gave 365 spares and no used one. Both now take a spare as used once its output
drives a load, and count it with the logic. A spare tie cell is used only where it drives more
than the free spares' inputs. The floorplan check prints each used spare with the net it
drives, and counts a used spare flip-flop among the flip-flops that the chains must cover.
Given the start layout (``--start``), it also finds a spare that the change renamed, by its
cell and place. Its failing case in ``make check-cases`` is a bank in which a spare gate and a
spare flip-flop drive logic: the check lists both as used and fails the chains' coverage, 3 of
4 flip-flops, which it passed before.

.. list-table:: Spares of the routed layouts, floorplan check
   :header-rows: 1

   * - Layout
     - Placed (scan flip-flops)
     - Used
     - Left (scan flip-flops)
   * - ``naartjie_tl1`` final, base and 950 MHz
     - 366 (12)
     - 0
     - 366 (12)
   * - ``naartjie_tl1-eco1``
     - 365 (11) by name, 366 (12) with the final top as start
     - 25, and 26 with the start
     - 340 (11)
   * - ``tl1_bank``, every revision
     - 276 (12)
     - 0
     - 276 (12)
   * - ``tl1_hub`` base and final
     - 598 (26)
     - 0
     - 598 (26)
   * - ``tl1_hub`` 950 MHz
     - 575 (25)
     - 0
     - 575 (25)

Every check item of the released layouts reads as before. The SLVT share of eco1's routed
netlist reads 746 of 13,341 logic cells (5.6%) with 340 spare cells, where it read 746 of
13,316 with 365.

Not run or not checked
----------------------

- The plan's taps rest on simulation; the equiv and rtl checks are what prove the change.
- The floorplan check of eco1 in ``make signoff`` reads eco1's DEF alone, so the spare that
  became the FREEZE register, which took a register's name, is not among its 365 placed and 25
  used spares. The spares left, 340, are the same either way.
- No proof covers the four mutant survivors that the record Bench checks for the surviving
  mutants argues in its section Survivors of the clean run; those arguments rest on the
  specification's rules for the partitions' inputs.
