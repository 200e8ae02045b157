Clock trunk of the top and closure of the final revision
=========================================================

Release 1.0 signed off the base revision at every level and the final revision's partitions.
The final top stayed open on one slew at a bank input, and its flat timing missed hold by
3.0 ps. The runs below fix the cause of each at every level of both revisions: partition
inputs buffered at the pin, a top clock tree built from a placed trunk, bay repeaters on the
hub's L2 outputs, a wider hold margin at the top, and an ECO stage that ends only on a routing
that it has judged. Scratch runs were made in the working copy with ``make`` and judged with
``signoff run --only slack,clocks,electrical`` (each in its own output folder) and the flat
timing check; the clean run at the end is the one whose figures the README gives.

Partition inputs
----------------

The final bank's timing-driven global placement rebuffered ``fill_data[226]`` and moved its
first buffer 56 µm inside the partition, so the bank's timing view gave the top 13.8 fF and a
slew limit of 174.7 ps at that pin. The port-buffer pass ran only at detailed placement, after
the damage, and skipped the scan enable, which is under case analysis in the constraints.

Every partition input but the clock now drives one buffer (``BUFx2``) that is inserted at its
pin after the first placement, legalised, set ``FIRM`` before the timing-driven placement and
left there for the rest of the flow; the wire from the pin to it is marked so that no repair
buffers it again. The scan enable's buffer drives the roots of its buffer tree. The worst input
capacitance of each partition view at SS, from the views' Liberty (before: the release 1.0
flow, working-copy build of this session; after: the clean run below):

.. list-table::
   :header-rows: 1

   * - View
     - Before
     - After
     - ``scan_en`` after
   * - ``tl1_bank`` base
     - 14.0 fF (``fill_data[217]``)
     - 0.98 fF (``fill_data[243]``)
     - 0.70 fF
   * - ``tl1_bank`` final
     - 13.8 fF (``fill_data[192]``), 13.8 fF at ``fill_data[226]``
     - 0.99 fF (``fill_data[29]``)
     - 0.73 fF
   * - ``tl1_hub`` base and final
     - 18.3 fF (``bk_ret_data[10]``)
     - 1.30 fF (``l2_fill_data[255]``)
     - 0.67 fF

The clock pins read 1.6 fF (bank) and 2.2 fF (hub), and the pin check found every pin where
it was. The floorplan check traced the scan
enable only through buffers and ``INV`` cells, and the timing-driven placement had put a
``CKINVDCx20`` pair on the hub's enable; the check now follows clock inverters too.

Street wires
------------

The repeater bay broke the L2 link's wires into the hub, but the hub's L2 request outputs
crossed the west street whole, and one read 202 ps at ``link_branch337/A`` in a trial run. Each
of them now takes a ``BUFx4`` in the bay too, in the bay's placement group, and the branch
buffer of its other loads follows the repeater.

``make street-slews-REVISION`` reads the slew at SS at every load pin of a top net that has a
partition pin or a bay repeater on it, on the layout's own extraction, against the limit that
the timer applies there (the constraints' 200 ps, or a partition view's own pin limit where it
is lower). On the layouts of run 4 below and of the clean run, which gave the same figures:

.. list-table::
   :header-rows: 1

   * - Revision
     - Pins read
     - Worst pin
     - Slew / limit (ps)
     - Worst L2 link pin in the street
   * - base
     - 3,517
     - ``u_bank0/scan_in[3]``
     - 175.0 / 199.9
     - ``link_branch344/A``, 107.4 / 200.0
   * - final
     - 3,508
     - ``u_bank0/scan_in[3]``
     - 143.1 / 199.9
     - ``link_branch286/A``, 99.4 / 200.0

Sign-off's electrical check, on its own extraction, passed both tops of run 4 and of the clean
run. It reads the base top's ``u_bank0/scan_in[3]`` at 186.2 ps against 199.9, 11 ps above the
layout's own extraction, and that pin is the base top's worst slew at sign-off.

Clock trunk
-----------

One tree over the whole die put its branch points over the partitions, and the base top's
port skew moved between 41.5 and 94.9 ps when only the partitions' views changed (record Top
level closure of the base revision, section Clock tree of the top). The trunk that replaces it
is described in the specification, section Clocking. It is written in the top's clock script
and its trunk procedures, and finds the port's sinks, the strips, the bay and the partitions'
pins by query, so both revisions use it unchanged.

.. list-table:: Trunk runs, sign-off ``--only slack,clocks,electrical`` on the top
   :header-rows: 1

   * - Run
     - Change
     - Base: setup / hold / port skew (ps)
     - Final: setup / hold / port skew (ps)
     - Result
   * - 1
     - trunk, chains balanced at the tree stage; on extracted wires each branch corrected
       in up to eight rounds within one ECO round
     - +30.7 / +8.8 / 36.7
     - +44.8 / +14.3 / 35.6
     - pass, pass; the chains oscillated in the ECO rounds (new wires have no parasitics
       until routed) and came back to their lengths
   * - 2
     - one correction a round, at 10 ps, sizing of each chain's last buffer
     - +0.5 / +7.2 / 32.2
     - +60.0 / +4.6 / 29.8
     - pass, pass; each routing moved the branches by 10 to 20 ps, the corrections chased
       that, and eight hold buffers on ``l2_fill_valid`` left setup +0.5 ps
   * - 3
     - corrections on extracted wires only past 25 ps
     - +24.4 / +14.2 / 37.7
     - +10.3 / +15.7 / 33.0
     - pass, pass
   * - 4
     - run 3 with the ECO stage ending on a judged routing (below)
     - +19.2 / +15.5 / 28.1
     - 0.0 / +15.4 / 23.8
     - pass, pass; the final top's worst setup path ends at a scan lockup latch, which
       borrows 250 ps and so reads exactly 0.0 ps, with +36.7 ps on the next path

The flat timing check passed both revisions of run 4: the base with setup +15.5 ps, hold
+7.2 ps at FF and port skew 38.0 ps at SS, the final with hold +7.2 ps at FF and +27.5 ps at
SS and port skew 32.5 ps, its setup again ending at 0.0 ps on the lockup latch, and no pin
over a slew or capacitance limit in either. In run 3 it had passed the base revision (setup +20.4 ps, hold +6.4 ps at FF,
port skew 31.0 ps at SS) and passed the final revision's timing (setup +9.0 ps, hold +6.9 ps
at FF and +31.2 ps at SS, port skew 31.8 ps), with the fill gate's hold path of release 1.0
gone, since the gate now stands on a branch of its own, clocked ahead of its registers. It
failed the final revision on one slew, below.

Hold margin
-----------

The port budgets count from the register nearest the mean clock arrival. Sign-off picks it at
each corner alone; the flow, with SS and FF loaded together, picks the register nearest the
mean at both at once, since a port's reference is one pin for every loaded corner. The layout
is repaired to the flow's pick, and sign-off's decides. The two picks make the flow read the
hand-fitted port paths differently from sign-off (``l2_req_valid`` at −23.8 ps setup and
+5.9 ps hold in the flow, where sign-off passes both), and at the hub's ``au_quad`` inputs they
differed by about 5 ps at FF in trunk run 2. The top's hold margin is now 10 ps, which covers
that and the 5.1 ps by which release 1.0's flow read the base top's shift-mode hold below
sign-off (−4.5 against +0.6 ps). The partitions, where the flow and sign-off agree within
0.5 ps, keep 5 ps.

Worst hold at FF, the flow's final stage against sign-off, on the layouts of the clean run. The
flow reads both corners together and gives one figure a mode; release 1.0's figures are those
of its clean run, whose per-corner reports were not kept:

.. list-table::
   :header-rows: 1

   * - Level
     - Release 1.0, sign-off, worst of both modes
     - Flow, functional / shift
     - Sign-off, functional at SS / TT / FF
     - Sign-off, shift at SS / TT / FF
   * - ``tl1_bank`` base
     - +7.0
     - +7.9 / +7.9
     - +28.3 / +18.5 / +8.3
     - +28.3 / +18.5 / +8.3
   * - ``tl1_hub`` base
     - +9.4
     - +7.2 / +7.2
     - +33.8 / +17.9 / +6.7
     - +33.8 / +17.9 / +6.7
   * - ``naartjie_tl1`` base
     - +0.6 (shift, FF)
     - +5.9 / +14.8
     - +40.7 / +23.8 / +15.5
     - +40.7 / +23.8 / +15.5
   * - ``tl1_bank`` final
     - +7.0
     - +5.8 / +5.8
     - +26.1 / +16.2 / +6.6
     - +26.1 / +16.2 / +6.6
   * - ``tl1_hub`` final
     - +9.4
     - +7.2 / +7.2
     - +33.8 / +17.9 / +6.7
     - +33.8 / +17.9 / +6.7
   * - ``naartjie_tl1`` final
     - +5.0
     - +1.0 / +10.7
     - +40.6 / +23.7 / +15.4
     - +40.6 / +23.7 / +15.4

The flow's functional figure at the top is the hand-fitted ``l2_req_valid`` path. No level's
sign-off hold is now under 6.6 ps.

Last routing of the ECO stage
-----------------------------

The flat check now fails on any pin over the constraints' 200 ps or its library's
capacitance limit. On release 1.0's layouts it fails the final revision on four pins at
204.3 ps (``u_fill.beat_data[254]/D`` in every bank), and in run 3 on four pins at 201.2 ps
(``rebuffer4875/A`` in every bank). In both the cause is inside the bank, not the input slew
from the top: the bank timed alone on its own parasitics reads the same figure, and the slew
grows along one 58 µm wire after a rebuffer. The ECO stage ran three rounds of extraction,
repair and routing and stopped, at every level, with its last routing never extracted or
judged; on the ECO's own extraction that wire was 15.1 fF and under 150 ps, and the last
routing made it 17.7 fF. Sign-off's own extraction of the same wire passed the bank's
electrical check.

Ending the stage only on a round that changed no cell did not work: each routing moves hold
by a few ps, and hold repair added 1 to 14 buffers in every round, so no level settled in five
routings. The ECO stage now runs two rounds to the flow's margins as before, and then further
rounds, up to five routings, only while the last routing misses a limit itself: setup or hold
below zero outside the hand-fitted port paths, a slew over 190 ps (sign-off derates slews by
5%), or a capacitance limit. A scan lockup latch that borrows time reads exactly zero and is
not a miss. The top's own clock corrections run in the first two rounds only. Every level
then settled after two or three routings, and the flat check of run 4 found no pin over a
limit in either revision.

Clean run
---------

One unattended ``make signoff`` of a clean clone of commit 7bd481a, with an empty build folder,
built every level of both revisions to GDS and ran the sign-off command on each, then every own
check. Its verdict lines:

.. code-block:: text

   SIGNOFF PASS tl1_bank-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tl1_hub-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS naartjie_tl1-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS tl1_bank-final: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tl1_hub-final: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS naartjie_tl1-final: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   make signoff: every sign-off run and own check passed

The run took 7,789 s. Every own check of both revisions passed: four-state runs, scan shift
through all 26 chains of each revision's routed netlists, floorplan and utilization, SLVT share
(routed 0.2% to 6.1%), flat timing; then the SLVT share of the synthesized netlists, the pin
check (0 differences at every level, routed DEF and LEF), the hand-off views of both revisions
(the top's now written by the layout's view script), their standalone constraints equal to the
project's on all 24 cases, and each own check's failing case, the flat check's new slew case
among them. Rows in ``runs/signoff.csv``.

.. list-table:: Sign-off figures of the clean run
   :header-rows: 1

   * - Level
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Port skew at SS (ps)
     - Clock slew (ps)
     - Static drop
     - Power, TT (mW)
   * - ``tl1_bank`` base
     - +109.1
     - +8.3
     - 22.3
     - 28.4
     - 0.74%
     - 64.2
   * - ``tl1_hub`` base
     - +102.1
     - +6.7
     - 18.1
     - 30.0
     - 0.54%
     - 24.4
   * - ``naartjie_tl1`` base
     - +19.2
     - +15.5
     - 28.1
     - 24.2
     - 1.94%
     - 285.0
   * - ``tl1_bank`` final
     - +105.7
     - +6.6
     - 16.9
     - 29.2
     - 0.74%
     - 64.5
   * - ``tl1_hub`` final
     - +102.1
     - +6.7
     - 18.1
     - 30.0
     - 0.54%
     - 24.9
   * - ``naartjie_tl1`` final
     - 0.0 at ``scan_lockup_0``, a lockup latch that borrows 250 ps; +36.7 on the worst
       flip-flop path
     - +15.4
     - 23.8
     - 25.1
     - 1.95%
     - 286.7

The top's tree in the clean run, from the ECO stage's last report on the layout's own
extraction (both corners loaded). A partition branch's arrival is its pin's arrival plus its
view's port-register latency. The deepest register is 17 cells from the port in both
revisions. In the final revision the counters' gates fell to two strips, so they form two
branches.

.. list-table:: Trunk branches on the layout's last extraction: members, chain buffers, arrival min / mean / max (ps)
   :header-rows: 1

   * - Branch
     - Base: members, chain
     - Base, SS
     - Base, FF
     - Final: members, chain
     - Final, SS
     - Final, FF
   * - ``west``
     - 69, 8
     - 628.0 / 631.0 / 632.5
     - 319.3 / 323.1 / 325.1
     - 62, 7
     - 611.3 / 633.4 / 639.4
     - 312.7 / 337.1 / 341.7
   * - ``north``
     - 74, 6
     - 629.3 / 631.0 / 632.0
     - 327.2 / 329.3 / 330.5
     - 78, 6
     - 640.1 / 642.2 / 644.8
     - 331.1 / 333.4 / 335.6
   * - ``south``
     - 9, 8
     - 637.6 / 638.3 / 638.5
     - 329.7 / 330.1 / 330.2
     - 12, 7
     - 638.7 / 640.5 / 641.9
     - 330.6 / 332.0 / 333.6
   * - ``west_gates_267``
     - 267, 8
     - 651.8 / 653.5 / 655.4
     - 331.0 / 333.0 / 334.4
     - 267, 8
     - 655.2 / 657.3 / 658.4
     - 330.7 / 333.0 / 334.2
   * - ``west_gates_64``
     - 64, 9
     - 635.8 / 636.9 / 637.4
     - 322.2 / 323.0 / 323.6
     - 64, 9
     - 642.3 / 643.3 / 644.2
     - 324.5 / 325.3 / 326.0
   * - ``north_gates_48``
     - 576, 4
     - 641.9 / 653.2 / 672.7
     - 332.2 / 339.4 / 348.7
     - 288, 4
     - 614.9 / 635.1 / 648.4
     - 318.5 / 331.1 / 337.4
   * - ``west_gates_48``
     - −
     - −
     - −
     - 288, 6
     - 628.5 / 638.8 / 665.7
     - 321.1 / 327.7 / 341.3
   * - ``u_hub``
     - 1, 4
     - 636.2 / 636.2 / 636.2
     - 333.8 / 333.8 / 333.8
     - 1, 4
     - 636.4 / 636.4 / 636.4
     - 334.3 / 334.3 / 334.3
   * - ``u_bank0``
     - 1, 1
     - 629.3 / 629.3 / 629.3
     - 342.2 / 342.2 / 342.2
     - 1, 1
     - 635.5 / 635.5 / 635.5
     - 340.7 / 340.7 / 340.7
   * - ``u_bank1``
     - 1, 2
     - 634.9 / 634.9 / 634.9
     - 339.5 / 339.5 / 339.5
     - 1, 2
     - 636.7 / 636.7 / 636.7
     - 337.1 / 337.1 / 337.1
   * - ``u_bank2``
     - 1, 0
     - 630.7 / 630.7 / 630.7
     - 340.6 / 340.6 / 340.6
     - 1, 0
     - 634.4 / 634.4 / 634.4
     - 338.5 / 338.5 / 338.5
   * - ``u_bank3``
     - 1, 1
     - 626.7 / 626.7 / 626.7
     - 336.4 / 336.4 / 336.4
     - 1, 1
     - 633.1 / 633.1 / 633.1
     - 334.3 / 334.3 / 334.3


Flat timing of the clean run passed both revisions. The final revision: setup 0.0 ps at the
same lockup latch (+91.6 ps at FF), hold +7.2 ps at FF and +27.5 ps at SS, port skew 32.5 ps at
SS and 18.8 ps at FF against 58.8, no pin over a slew or capacitance limit. The base revision: setup +15.5 ps, hold +7.2 ps
at FF and +29.5 ps at SS, port skew 38.0 ps at SS and 17.8 ps at FF against 58.8, no pin over a
slew or capacitance limit.

Release runs
------------

``make release`` then ran the sign-off command with ``--release`` on every level of both
revisions of the same build, against the figures that the clean run recorded, in 3,386 s:

.. code-block:: text

   SIGNOFF PASS tl1_bank-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tl1_hub-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS naartjie_tl1-base: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS tl1_bank-final: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tl1_hub-final: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS naartjie_tl1-final: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   make release: every level of both revisions passed the release bars

Release 1.1 is commit 7bd481a, whose RTL, constraints and scripts these two runs built.

The worst five paths of each level in functional mode, setup at SS and hold at FF, from the
clean run's sign-off reports (written by ``scripts/worst_paths.py``). The final top's first
setup path ends at the lockup latch that borrows time:

.. list-table::
   :header-rows: 1

   * - Level
     - Check
     - Slack (ps)
     - Startpoint
     - Endpoint
   * - ``tl1_bank-base``
     - setup at SS
     - +109.1
     - ``u_retire.head[0]$_DFF_P_``
     - ``u_data.credits[2]$_SDFF_PP1_/D``
   * - ``tl1_bank-base``
     - setup at SS
     - +115.1
     - ``u_set_state.b3_allocate$_SDFF_PP0_``
     - ``u_tag.g_hold[0].tags[130]$_DFFE_PP_/D``
   * - ``tl1_bank-base``
     - setup at SS
     - +116.4
     - ``u_retire.head[0]$_DFF_P_``
     - ``u_retire.head[9]$_DFF_P_/D``
   * - ``tl1_bank-base``
     - setup at SS
     - +120.8
     - ``u_set_state.b3_allocate$_SDFF_PP0_``
     - ``u_set_state.line_sector[89]$_SDFF_PP0_/D``
   * - ``tl1_bank-base``
     - setup at SS
     - +121.7
     - ``u_retire.head[0]$_DFF_P_``
     - ``u_retire.head[3]$_DFF_P_/D``
   * - ``tl1_bank-base``
     - hold at FF
     - +8.3
     - ``u_retire.g_entry[3].value[3]$_DFF_P_``
     - ``u_retire.g_entry[2].value[3]$_DFF_P_/SI``
   * - ``tl1_bank-base``
     - hold at FF
     - +8.5
     - ``u_tag.g_hold[0].tags[82]$_DFFE_PP_``
     - ``u_tag.g_hold[1].tags[82]$_DFFE_PP_/SI``
   * - ``tl1_bank-base``
     - hold at FF
     - +8.6
     - ``u_input.g_entry[3].value[17]$_DFF_P_``
     - ``u_input.g_entry[2].value[17]$_DFF_P_/SI``
   * - ``tl1_bank-base``
     - hold at FF
     - +8.9
     - ``fill_data[178]``
     - ``u_fill.beat_data[178]$_DFF_P_/D``
   * - ``tl1_bank-base``
     - hold at FF
     - +8.9
     - ``u_retire.g_entry[14].value[7]$_DFF_P_``
     - ``u_retire.g_entry[9].value[3]$_DFF_P_/SI``
   * - ``tl1_hub-base``
     - setup at SS
     - +102.1
     - ``u_split.g_lookup[1].u_lookup.q[34]$_DFF_P_``
     - ``bk_lk_tag[58]``
   * - ``tl1_hub-base``
     - setup at SS
     - +104.9
     - ``u_link.u_request.q[43]$_DFF_P_``
     - ``u_link.beats_q[11]$_DFF_P_/D``
   * - ``tl1_hub-base``
     - setup at SS
     - +109.7
     - ``u_link.u_request.q[17]$_DFF_P_``
     - ``l2_req_data[17]``
   * - ``tl1_hub-base``
     - setup at SS
     - +110.5
     - ``u_split.g_lookup[3].u_lookup.q[35]$_DFF_P_``
     - ``bk_lk_tag[127]``
   * - ``tl1_hub-base``
     - setup at SS
     - +111.2
     - ``u_split.g_lookup[3].u_lookup.q[17]$_DFF_P_``
     - ``bk_lk_tag[109]``
   * - ``tl1_hub-base``
     - hold at FF
     - +6.7
     - ``g_return[1].u_return.g_entry[3].u_entry.q[107]$_DFF_P_``
     - ``g_return[1].u_return.g_entry[2].u_entry.q[79]$_DFF_P_/SI``
   * - ``tl1_hub-base``
     - hold at FF
     - +8.7
     - ``g_return[1].u_return.g_entry[2].u_entry.q[20]$_DFF_P_``
     - ``g_return[1].u_return.g_entry[0].u_entry.q[20]$_DFF_P_/SI``
   * - ``tl1_hub-base``
     - hold at FF
     - +8.8
     - ``g_return[1].u_return.g_entry[2].u_entry.q[82]$_DFF_P_``
     - ``g_return[1].u_return.g_entry[0].u_entry.q[95]$_DFF_P_/SI``
   * - ``tl1_hub-base``
     - hold at FF
     - +8.9
     - ``g_return[1].u_return.g_entry[5].u_entry.q[79]$_DFF_P_``
     - ``g_return[1].u_return.g_entry[2].u_entry.q[89]$_DFF_P_/SI``
   * - ``tl1_hub-base``
     - hold at FF
     - +9.1
     - ``g_return[1].u_return.g_entry[2].u_entry.q[73]$_DFF_P_``
     - ``g_return[1].u_return.g_entry[0].u_entry.q[73]$_DFF_P_/SI``
   * - ``naartjie_tl1-base``
     - setup at SS
     - +19.2
     - ``rst_n``
     - ``u_register_file.g_counter[6].u_counter.u_clock_gate.u_icg/ENA``
   * - ``naartjie_tl1-base``
     - setup at SS
     - +27.7
     - ``u_register_file.g_counter[11].u_counter.increment_q[0]$_DFF_P_``
     - ``u_register_file.g_counter[11].u_counter.count_q[47]$_SDFF_PP0_/D``
   * - ``naartjie_tl1-base``
     - setup at SS
     - +28.7
     - ``u_register_file.g_counter[4].u_counter.increment_q[0]$_DFF_P_``
     - ``u_register_file.g_counter[4].u_counter.count_q[47]$_SDFF_PP0_/D``
   * - ``naartjie_tl1-base``
     - setup at SS
     - +28.8
     - ``u_register_file.g_counter[3].u_counter.increment_q[0]$_DFF_P_``
     - ``u_register_file.g_counter[3].u_counter.count_q[45]$_SDFF_PP0_/D``
   * - ``naartjie_tl1-base``
     - setup at SS
     - +29.6
     - ``u_register_file.g_counter[5].u_counter.increment_q[0]$_DFF_P_``
     - ``u_register_file.g_counter[5].u_counter.count_q[47]$_SDFF_PP0_/D``
   * - ``naartjie_tl1-base``
     - hold at FF
     - +15.5
     - ``u_register_file.g_counter[9].u_counter.increment_q[2]$_DFF_P_``
     - ``u_register_file.g_counter[4].u_counter.increment_q[0]$_DFF_P_/SI``
   * - ``naartjie_tl1-base``
     - hold at FF
     - +15.6
     - ``u_axi_frontend.rdata_q[17]$_DFFE_PP_``
     - ``u_axi_frontend.rdata_q[13]$_DFFE_PP_/SI``
   * - ``naartjie_tl1-base``
     - hold at FF
     - +16.7
     - ``u_l2_link.fill_data_q[254]$_DFF_P_``
     - ``u_l2_link.fill_data_q[231]$_DFF_P_/SI``
   * - ``naartjie_tl1-base``
     - hold at FF
     - +16.8
     - ``u_axi_frontend.rdata_q[5]$_DFFE_PP_``
     - ``u_axi_frontend.rdata_q[4]$_DFFE_PP_/SI``
   * - ``naartjie_tl1-base``
     - hold at FF
     - +17.0
     - ``u_l2_link.fill_data_q[110]$_DFF_P_``
     - ``u_l2_link.fill_data_q[60]$_DFF_P_/SI``
   * - ``tl1_bank-final``
     - setup at SS
     - +105.7
     - ``u_set_state.b3_tag[33]$_DFF_P_``
     - ``u_set_state.line_valid[9]$_SDFFE_PP0P_/D``
   * - ``tl1_bank-final``
     - setup at SS
     - +109.9
     - ``u_set_state.b3_tag[33]$_DFF_P_``
     - ``u_set_state.line_lock[120]$_SDFF_PP0_/D``
   * - ``tl1_bank-final``
     - setup at SS
     - +112.9
     - ``u_data.ret_data[74]$_DFF_P_``
     - ``ret_data[74]``
   * - ``tl1_bank-final``
     - setup at SS
     - +113.9
     - ``u_set_state.b3_tag[33]$_DFF_P_``
     - ``u_set_state.line_lock[9]$_SDFF_PP0_/D``
   * - ``tl1_bank-final``
     - setup at SS
     - +118.7
     - ``u_data.ret_data[9]$_DFF_P_``
     - ``ret_data[9]``
   * - ``tl1_bank-final``
     - hold at FF
     - +6.6
     - ``fill_data[225]``
     - ``u_fill.beat_data[225]$_DFF_P_/D``
   * - ``tl1_bank-final``
     - hold at FF
     - +7.0
     - ``fill_data[165]``
     - ``u_fill.beat_data[165]$_DFF_P_/D``
   * - ``tl1_bank-final``
     - hold at FF
     - +8.4
     - ``fill_data[99]``
     - ``u_fill.beat_data[99]$_DFF_P_/D``
   * - ``tl1_bank-final``
     - hold at FF
     - +9.4
     - ``fill_data[126]``
     - ``u_fill.beat_data[126]$_DFF_P_/D``
   * - ``tl1_bank-final``
     - hold at FF
     - +10.3
     - ``fill_data[81]``
     - ``u_fill.beat_data[81]$_DFF_P_/D``
   * - ``tl1_hub-final``
     - setup at SS
     - +102.1
     - ``u_split.g_lookup[1].u_lookup.q[34]$_DFF_P_``
     - ``bk_lk_tag[58]``
   * - ``tl1_hub-final``
     - setup at SS
     - +104.9
     - ``u_link.u_request.q[43]$_DFF_P_``
     - ``u_link.beats_q[11]$_DFF_P_/D``
   * - ``tl1_hub-final``
     - setup at SS
     - +109.7
     - ``u_link.u_request.q[17]$_DFF_P_``
     - ``l2_req_data[17]``
   * - ``tl1_hub-final``
     - setup at SS
     - +110.5
     - ``u_split.g_lookup[3].u_lookup.q[35]$_DFF_P_``
     - ``bk_lk_tag[127]``
   * - ``tl1_hub-final``
     - setup at SS
     - +111.2
     - ``u_split.g_lookup[3].u_lookup.q[17]$_DFF_P_``
     - ``bk_lk_tag[109]``
   * - ``tl1_hub-final``
     - hold at FF
     - +6.7
     - ``g_return[1].u_return.g_entry[3].u_entry.q[107]$_DFF_P_``
     - ``g_return[1].u_return.g_entry[2].u_entry.q[79]$_DFF_P_/SI``
   * - ``tl1_hub-final``
     - hold at FF
     - +8.7
     - ``g_return[1].u_return.g_entry[2].u_entry.q[20]$_DFF_P_``
     - ``g_return[1].u_return.g_entry[0].u_entry.q[20]$_DFF_P_/SI``
   * - ``tl1_hub-final``
     - hold at FF
     - +8.8
     - ``g_return[1].u_return.g_entry[2].u_entry.q[82]$_DFF_P_``
     - ``g_return[1].u_return.g_entry[0].u_entry.q[95]$_DFF_P_/SI``
   * - ``tl1_hub-final``
     - hold at FF
     - +8.9
     - ``g_return[1].u_return.g_entry[5].u_entry.q[79]$_DFF_P_``
     - ``g_return[1].u_return.g_entry[2].u_entry.q[89]$_DFF_P_/SI``
   * - ``tl1_hub-final``
     - hold at FF
     - +9.1
     - ``g_return[1].u_return.g_entry[2].u_entry.q[73]$_DFF_P_``
     - ``g_return[1].u_return.g_entry[0].u_entry.q[73]$_DFF_P_/SI``
   * - ``naartjie_tl1-final``
     - setup at SS
     - +0.0
     - ``u_event_capture.stall_queue_q[3]$_DFF_P_``
     - ``scan_lockup_0/D``
   * - ``naartjie_tl1-final``
     - setup at SS
     - +36.7
     - ``rst_n``
     - ``u_register_file.g_counter[5].u_counter.u_clock_gate.u_icg/ENA``
   * - ``naartjie_tl1-final``
     - setup at SS
     - +42.5
     - ``u_register_file.g_counter[7].u_counter.increment_q[0]$_DFF_P_``
     - ``u_register_file.g_counter[7].u_counter.count_q[47]$_SDFF_PP0_/D``
   * - ``naartjie_tl1-final``
     - setup at SS
     - +47.7
     - ``u_register_file.g_counter[7].u_counter.increment_q[0]$_DFF_P_``
     - ``u_register_file.g_counter[7].u_counter.count_q[40]$_SDFF_PP0_/D``
   * - ``naartjie_tl1-final``
     - setup at SS
     - +51.8
     - ``rst_n``
     - ``u_register_file.g_counter[0].u_counter.u_clock_gate.u_icg/ENA``
   * - ``naartjie_tl1-final``
     - hold at FF
     - +15.4
     - ``u_register_file.g_counter[3].u_counter.increment_q[1]$_DFF_P_``
     - ``u_register_file.g_counter[3].u_counter.increment_q[2]$_DFF_P_/SI``
   * - ``naartjie_tl1-final``
     - hold at FF
     - +16.0
     - ``u_l2_link.fill_data_q[156]$_DFF_P_``
     - ``u_l2_link.fill_data_q[239]$_DFF_P_/SI``
   * - ``naartjie_tl1-final``
     - hold at FF
     - +16.0
     - ``u_l2_link.fill_data_q[90]$_DFF_P_``
     - ``u_l2_link.fill_data_q[81]$_DFF_P_/SI``
   * - ``naartjie_tl1-final``
     - hold at FF
     - +16.0
     - ``u_register_file.read_data_q[3]$_DFFE_PP_``
     - ``u_register_file.read_error_q$_DFFE_PP_/SI``
   * - ``naartjie_tl1-final``
     - hold at FF
     - +16.2
     - ``u_l2_link.fill_data_q[112]$_DFF_P_``
     - ``u_l2_link.fill_data_q[128]$_DFF_P_/SI``
