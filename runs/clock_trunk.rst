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
capacitance of each partition view at SS, from the views' Liberty:

.. list-table::
   :header-rows: 1

   * - View
     - Before (release 1.0 flow)
     - After
     - ``scan_en`` after
   * - ``tl1_bank`` base
     - 14.0 fF (``fill_data[217]``)
     - 0.97 fF (``fill_data[253]``)
     - 0.70 fF
   * - ``tl1_bank`` final
     - 13.8 fF (``fill_data[192]``), 13.8 fF at ``fill_data[226]``
     - 1.01 fF (``fill_data[249]``)
     - 0.72 fF
   * - ``tl1_hub`` base and final
     - 18.3 fF (``bk_ret_data[10]``)
     - 1.32 fF (``l2_fill_data[218]``)
     - 0.67 fF

The clock pins read 1.6 fF (bank) and 2.1 fF (hub). The floorplan check traced the scan
enable only through buffers and ``INV`` cells, and the timing-driven placement had put a
``CKINVDCx20`` pair on the hub's enable; the check now follows clock inverters too.

Street wires
------------

The repeater bay broke the L2 link's wires into the hub, but the hub's L2 request outputs
crossed the west street whole, and one read 202 ps at ``link_branch337/A`` in a trial run. Each
of them now takes a ``BUFx4`` in the bay too, in the bay's placement group, and the branch
buffer of its other loads follows the repeater.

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

In run 3 the flat timing check passed the base revision (setup +20.4 ps, hold +6.4 ps at FF,
port skew 31.0 ps at SS) and passed the final revision's timing (setup +9.0 ps, hold +6.9 ps
at FF and +31.2 ps at SS, port skew 31.8 ps), with the fill gate's hold path of release 1.0
gone, since the gate now stands on a branch of its own, clocked ahead of its registers. It
failed the final revision on one slew, below.

Hold margin
-----------

Sign-off and the flow's final stage read hold within 0.4 ps of each other at the partitions
(bank base +6.5 against +6.5, bank final +9.4 against +9.5, hub +6.5 against +6.9, at FF,
run 3's layouts). At the top the two differ more, and not only by extraction: the port
budgets count from the register nearest the mean clock arrival, which sign-off picks at each
corner alone, and the flow, with SS and FF loaded together, picks as the register nearest the
mean at both at once. At the hub's ``au_quad`` inputs in run 2 the two picks differed by
about 5 ps at FF. Both can't be had in one session, since a port's reference register is
one pin for every loaded corner, so the layout is repaired to the flow's pick, and sign-off's
is the one that decides. The top's hold margin is now 10 ps, which covers the 5.1 ps by which
the flow read the base top's shift-mode hold below sign-off in release 1.0 (−4.5 against
+0.6 ps). The partitions keep 5 ps.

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

The ECO stage now ends only on a round that changed no cell, with up to five routings, and
reports whether it settled. The top's own clock corrections run in its first two rounds only,
since each moves cells.
