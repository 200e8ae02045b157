Naartjie-TL1 integration notes
==============================

Naartjie-TL1 is handed to chip integration as one hardened block, ``naartjie_tl1``, which holds
one hub partition (``u_hub``) and four copies of one bank partition (``u_bank0`` to
``u_bank3``). It ships in two revisions, ``base`` and ``final``, with the same outline, ports
and pin positions, and in the metal revision eco1 of the final top (section Revisions). The
final revision also ships as a speed grade at 950 MHz (section Speed grade 950 MHz) and as the
low-power stepping lp (section Low-power stepping lp). The ports, registers and ordering rules
are given in the Naartjie-TL1 interface, and the design, floorplan and budgets in the
Naartjie-TL1 specification. These notes give what the chip must provide, what it receives, and
the measured figures behind both.

Both revisions, the 950 MHz grade and lp are signed off. In the clean make signoff at f4eed73
(release 1.4) every level of base, final, the grade and lp gave SIGNOFF PASS, and every check of
the project's own that ran passed in every revision. eco1 is not signed off. Its top ended
SIGNOFF OPEN on one item, the frozen layer M1, which ``tb/pending`` lists with its figure and
cause (section Known limits and open items). The limits that remain are listed there too.

Runs behind the figures
-----------------------

The clock, budget, power and hand-off figures in these notes come from the clean make signoff at
f4eed73 (release 1.4), unless a table or sentence names another run. That run was ``make
signoff`` of a clean clone of commit f4eed73 with an empty build folder. It built every level of
base, final, eco1, the 950 MHz grade and lp to GDS, ran the sign-off command on each, ran the
project's own checks of each revision, the pin checks, the hand-off and the split of each top's
static drop by layer, and ended after 8,690 s with exit status 2. It listed four steps as
failed: eco1's sign-off, which ended SIGNOFF OPEN, and the idle power runs of final and lp and
their comparison, which did not start, because make found no rule for the routed netlists that
they named by full path. Commit dcad2f9 corrected the rule, and the three steps then passed on
the same build with the figures of the run record "Idle power of the final revision and lp",
which section Low-power stepping lp gives. The
levels of base, final, eco1 and the grade built byte for byte as in release 1.3 (synthesized
netlists and routed DEF). The figures of every table that names this run are printed from a
copy of its build folder by ``scripts/integration/collect.py``, which fails on any output that
is missing.

The table Offset of the top's launch before the partition's reference register (section
Partition budgets) comes from the clean make signoff at 401cbe7, as do the sentences that name
it. That run was ``make signoff`` of a clean clone of commit 401cbe7 with an empty build folder;
since the run at d086f62 the partitions' hold budget of ``rst_n``, the top's layout in shift mode
and the flat timing's budget check changed, the synthesized netlists of every level stayed byte
for byte the same, and every routed DEF changed (run record "Partition budgets and checks in
shift mode", section Clean run at 401cbe7).

The table Partitions from their own clock pin and the rows of the table Input capacitance in the
slow views that name no other run come from the clean make signoff at d086f62, as do the
sentences that name it. That run was ``make signoff`` of a clean clone of commit
d086f62 with an empty build folder. Since release 1.4 the partitions' constraints, the RTL's
assertions in shift mode and the layout scripts changed, and every level was laid out again. The
synthesized netlists of the bank in final, the grade and lp and of the hub in every revision
changed with the partitions' new input budget, and the routed DEF of every level changed. The run
had not ended when these figures were taken from its build folder. By then every partition of
every revision and the base top had given SIGNOFF PASS, the flat timing of the base revision and
lp and the pin checks of the final revision and lp had passed, and the rest was still running.
The flat timing of the final revision failed on one hold path in shift mode at SS, from ``rst_n``
to ``u_axi_frontend.awready_q``, at −1.0 ps.

.. list-table::
   :header-rows: 1

   * - Part of the clean make signoff at f4eed73
     - What ran
     - Levels and revision
     - Outcome
   * - Sign-off
     - the sign-off command on each level
     - ``tl1_bank``, ``tl1_hub`` and ``naartjie_tl1`` in base, final, 950 and lp, and
       ``naartjie_tl1`` in eco1
     - SIGNOFF PASS at twelve. SIGNOFF OPEN at eco1's top, 29 checks passed and frozen open
   * - Flat timing
     - the project's flat timing of every level's routed netlist and parasitics, at SS and FF
       in both modes
     - the whole design, base, final, eco1, 950 and lp
     - PASS in each, no pin over a slew, capacitance or fanout limit
   * - Shift run
     - the project's scan shift simulation of the routed netlists
     - ``naartjie_tl1`` with every partition, base, final, eco1, 950 and lp
     - PASS, 26 chains in each revision
   * - Four-state run
     - the project's four-state simulation of each revision
     - ``naartjie_tl1``, base, final, eco1, 950 and lp
     - PASS, 0 unknown outputs
   * - Floorplan and SLVT checks
     - the project's check of the placed layouts against the floorplan and scan targets, and
       the SLVT share of the synthesized and routed netlists
     - every level of every revision
     - PASS, SLVT at most 9.4% of a level's cells
   * - Pin check
     - the project's pin check of the routed layouts and the partitions' abstracts
     - every level, base, eco1, 950 and lp against final
     - PASS, 0 differences
   * - Hand-off
     - the hand-off views of every revision and the comparison of their standalone
       constraints
     - every level, base, final, 950 and lp, and ``naartjie_tl1`` in eco1
     - PASS, 52 cases
   * - Drop split
     - the project's split of the top's static drop by layer, on the sign-off run's drop files
     - ``naartjie_tl1``, base, final, eco1, 950 and lp
     - the split of section IR drop between levels
   * - Idle power
     - the idle power runs of final and lp and their comparison
     - every level, final and lp
     - not started, make found no rule for the routed netlists named by full path
   * - Failing cases
     - each own check on its failing input
     - one case for each check
     - PASS, every check failed on its bad input

Slack is quoted at SS (0.63 V, 100 C) for setup and at FF for hold, the worst corners, with 5%
early and late derates, on extracted wires with propagated clocks. Power and static drop are at
TT. A figure from the sign-off command rests on its own extraction. A figure read from the
layout's logs or from the hand-off's timing sessions rests on the flow's own extraction, and
says so, because the two extractions differ by a few ps on the top's paths.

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

Clock tree of the top
^^^^^^^^^^^^^^^^^^^^^

The top's ``clk`` tree is built from a placed trunk, as the specification's section Clocking
describes. A root buffer stands beside the ``clk`` port in the west strip. One branch leaves it
for the registers of each strip, one for each strip's clock gates of one fanout, and one for
each partition's clock pin, with repeaters at most 90 µm apart along the strips. The tree
builder grows trees only below the branches' taps and the clock gates.

A delay chain at the root of every branch brings it to the latest branch at SS. A register
branch counts the mean arrival at its registers and a gate branch that at the registers behind
its gates. A partition branch counts the arrival at the partition's clock pin plus the mean
latency of the partition's port registers, which the partition's view stage writes beside each
timing view. The partitions' port registers are therefore clocked together with the top's own
registers. The ECO stage measures every branch again on the flow's extraction and corrects a
branch only where it is more than 25 ps out, since each routing moves the branches by 10 to
20 ps. ``aclk`` reaches the front end through the test clock mux and a chain of buffers after
it, which brings the mean arrival at the front end's registers close to that of ``clk``. In the
clean make signoff at f4eed73 the ``aclk`` mean at the top's registers lies 2.0 ps after the
``clk`` mean at SS in the base revision, 2.4 ps after it in the grade and 4.3 ps in lp, and
13.1 ps after it in the final revision and 12.6 ps in eco1. At FF it lies 8.1 ps before the
``clk`` mean in the base revision, 3.0 ps before it in lp and within 1.5 ps of it in the others
(section Insertion delay).

.. list-table:: Trunk branches, clean make signoff at d086f62, flow's extraction (mean arrival, ps)
   :header-rows: 1

   * - Branch
     - Registers, base / final / 950 / lp
     - Base, SS
     - Base, FF
     - Final, SS
     - Final, FF
     - 950, SS
     - 950, FF
     - lp, SS
     - lp, FF
   * - ``north``
     - 77 / 85 / 73 / 97
     - 623.4
     - 325.9
     - 658.0
     - 339.6
     - 654.7
     - 342.0
     - 630.7
     - 328.2
   * - ``north_gates_48``
     - 576 / 288 / 144 / 576
     - 622.4
     - 323.7
     - 677.6
     - 355.4
     - 650.7
     - 339.2
     - 626.6
     - 324.4
   * - ``south``
     - 10 / 9 / 10 / 8
     - 600.0
     - 311.1
     - 646.6
     - 333.5
     - 646.3
     - 334.7
     - 639.6
     - 331.6
   * - ``west``
     - 77 / 70 / 81 / 60
     - 626.4
     - 320.4
     - 676.0
     - 346.7
     - 645.0
     - 333.1
     - 640.7
     - 326.3
   * - ``west_gates_267``
     - 267 / 267 / 267 / 267
     - 623.2
     - 315.5
     - 659.3
     - 332.9
     - 633.4
     - 319.8
     - 621.7
     - 314.4
   * - ``west_gates_48``
     - − / 288 / 432 / −
     - −
     - −
     - 659.5
     - 336.3
     - 657.3
     - 338.7
     - −
     - −
   * - ``west_gates_64``
     - 64 / 64 / 64 / 64
     - 628.0
     - 319.9
     - 658.9
     - 332.7
     - 649.3
     - 328.0
     - 619.2
     - 311.0
   * - ``u_bank0``
     - pin / pin / pin / pin
     - 623.1
     - 334.3
     - 650.8
     - 348.0
     - 644.5
     - 349.6
     - 631.7
     - 341.9
   * - ``u_bank1``
     - pin / pin / pin / pin
     - 622.3
     - 332.4
     - 661.0
     - 349.9
     - 645.6
     - 348.1
     - 639.7
     - 344.5
   * - ``u_bank2``
     - pin / pin / pin / pin
     - 623.2
     - 334.2
     - 659.1
     - 356.3
     - 644.9
     - 348.6
     - 639.7
     - 348.6
   * - ``u_bank3``
     - pin / pin / pin / pin
     - 621.2
     - 331.1
     - 647.0
     - 344.8
     - 644.4
     - 347.6
     - 633.9
     - 342.0
   * - ``u_hub``
     - pin / pin / pin / pin
     - 623.2
     - 327.2
     - 653.8
     - 341.8
     - 638.5
     - 335.6
     - 641.5
     - 336.2
   * - ``aclk`` chain
     - 108 / 108 / 109 / 108
     - 621.7
     - 315.5
     - 665.7
     - 334.5
     - 648.5
     - 325.6
     - 626.9
     - 315.5

A branch is named after its strip, a gate branch also after its gates' fanout, and a partition
branch after the partition, whose figure is its pin arrival plus its port registers' latency.
The figures are the ECO stage's last measurement of the branches. The strips' registers and
gates fall into branches by where they are placed, so the counts differ between the revisions.
At SS the branches lie within 14.8 ps of each other in the base revision (639.9 to 654.7 ps),
within 31.4 ps in the final revision (617.6 to 649.0 ps), within 28.7 ps in the grade (625.3 to
654.0 ps) and within 21.2 ps in lp (613.8 to 635.0 ps), and at FF within 19.2, 28.4, 32.9 and
12.4 ps. lp's top has no branch for the west strip's gates of fanout 48. The deepest register is
17 cells from the port in the base revision and lp and 16 in the final revision and the grade,
and the ``aclk`` chain holds 10 buffers in each. eco1 keeps the trunk of the final revision's
routed database, on which it was made, and its layout does not measure the branches again.

Insertion delay
^^^^^^^^^^^^^^^

A chip that times the block through its timing views needs no figure from this section, since
the views carry each level's insertion delay in their arcs and no source latency. A chip that
balances its tree by hand must clock its registers on the other side of each interface at the
arrival of ``clk`` at the top's port registers. It takes its own arrival at the ``clk`` pin,
last buffer included, from its timer and adds the hand-off view's port-register latency, which
counts from the pin (the view script's figures in the table Hand-off view and sign-off below). The
sign-off figures below must not be used for this, since they also count the driver that the
sign-off runs place at the pin in place of the chip's.

The sign-off command measures the mean arrival over the registers on the top's port paths,
midway between early and late arrival, and the port budgets of its runs count from the register
nearest the mean. Its figures count from the input of the ``BUFx2_ASAP7_75t_R`` with which the
sign-off runs drive ``clk``.

.. list-table:: Mean clock arrival at the top's registers, clean make signoff at f4eed73, sign-off, SS / TT / FF (ps)
   :header-rows: 1

   * - Clock and mode
     - Base
     - Final
     - eco1
     - 950
     - lp
   * - ``clk``, functional
     - 651.8 / 451.1 / 336.7
     - 638.0 / 440.6 / 327.7
     - 638.8 / 441.3 / 328.3
     - 646.9 / 446.5 / 332.1
     - 625.4 / 433.1 / 323.7
   * - ``aclk``, functional
     - 653.8 / 446.3 / 328.5
     - 651.1 / 444.5 / 327.6
     - 651.3 / 444.6 / 327.7
     - 649.3 / 445.6 / 330.5
     - 629.7 / 432.6 / 320.7
   * - ``clk``, shift
     - 652.8 / 451.2 / 336.4
     - 639.4 / 441.2 / 327.9
     - 640.1 / 441.8 / 328.4
     - 647.9 / 447.0 / 332.3
     - 626.6 / 433.6 / 323.8

.. list-table:: Clock pins of the top's registers, clean make signoff at f4eed73, sign-off
   :header-rows: 1

   * - Figure
     - Base
     - Final
     - eco1
     - 950
     - lp
   * - ``clk`` pins at SS, functional
     - 1,072, 635.6 to 713.6 ps
     - 1,072, 607.1 to 703.8 ps
     - 1,072, 608.5 to 704.3 ps
     - 1,071, 618.8 to 681.6 ps
     - 1,073, 596.6 to 684.9 ps
   * - ``aclk`` pins at SS
     - 108, 652.7 to 654.6 ps
     - 108, 647.6 to 653.4 ps
     - 108, 647.7 to 653.9 ps
     - 109, 646.7 to 687.9 ps
     - 108, 628.1 to 631.2 ps
   * - ``clk`` pins at SS, shift
     - 1,180, 635.6 to 713.6 ps
     - 1,180, 607.1 to 703.8 ps
     - 1,180, 608.5 to 704.3 ps
     - 1,180, 618.8 to 692.8 ps
     - 1,181, 596.6 to 684.9 ps
   * - Worst slew at a clock pin at TT
     - 22.7 ps
     - 19.3 ps
     - 19.3 ps
     - 23.5 ps
     - 22.3 ps

The counts include the 12 spare flip-flops and the scan lockup latch, whose clock pin is the
latest in every revision. The grade clocks the latch with ``aclk`` in functional mode. In shift
mode ``clk`` clocks every register. The slew limit at the clock pins is 60 ps.

The hand-off's view script measures the mean ``clk`` arrival at the 343 registers at the top's
own signal ports, on the flow's extraction and from an ideal edge at the ``clk`` pin, as the
timing views' arcs are measured. Neither it nor sign-off counts a source latency (the
constraints set none) or the partitions' registers, which the top times through their views.

.. list-table:: Hand-off view and sign-off, mean ``clk`` arrival at the top's port registers, clean make signoff at f4eed73 (ps)
   :header-rows: 1

   * - Figure
     - Base
     - Final
     - eco1
     - 950
     - lp
   * - View script, ideal edge at the pin, SS / TT / FF
     - 583.5 / 405.6 / 303.3
     - 572.9 / 395.3 / 293.3
     - 573.0 / 395.4 / 293.4
     - 571.9 / 397.0 / 296.0
     - 572.6 / 398.1 / 298.3
   * - Sign-off at SS, on its own extraction
     - 651.8
     - 638.0
     - 638.8
     - 646.9
     - 625.4
   * - Sign-off's port registers
     - 990
     - 990
     - 991
     - 416
     - 991
   * - Sign-off later than the view at SS
     - 68.3
     - 65.1
     - 65.8
     - 75.0
     - 52.8

The steps between the two figures come from no output of ``make signoff``. The clean run at
7bd481a, before the spare cells, measured them for the base and final revisions, and the table
below gives them from that run. Every step but the last is measured on the flow's extraction.

.. list-table:: Hand-off view to sign-off in steps, mean ``clk`` arrival at SS, clean run at 7bd481a (ps)
   :header-rows: 1

   * - Step
     - Base
     - Final
   * - View script: 343 registers at the signal ports, ideal edge at the pin
     - 589.1
     - 591.2
   * - Sign-off's 990 port registers, which add those that only ``rst_n`` reaches
     - 588.0
     - 582.0
   * - ``BUFx2_ASAP7_75t_R`` at the pin, its delay to the root buffer added
     - 619.8
     - 616.7
   * - The same, with the root buffer and the tree slowed by the driver's slew
     - 647.5
     - 646.4
   * - Sign-off, on its own extraction
     - 651.3
     - 648.4

In that run the driver's share, 59.5 ps (64.4 ps in the final revision), belongs to the chip,
whose timer counts its last buffer into the arrival at the pin. At TT and FF it gives 35.9 and
23.3 ps in the base revision. Part of it depends on the transition at the pin, not on the
driver. The root buffer takes 27.8 ps behind an ideal edge and 54.7 ps behind the driver's 77 ps
slew at SS in the base revision, so a chip whose edge at the pin is slower than ideal must add
the root buffer's growth to the view's figure. The view counts the registers at the signal ports
because the interface paths start and end at them. The budgets' reference register lies nearest
the mean of all the top's ``clk`` registers, which from an ideal edge was 587.0 ps at SS in the
base revision and 581.8 ps in the final revision of that run, 2.1 and 9.4 ps before the view's
figure. That is well inside the 58.8 ps that the sign-off command allows between a port register
and the mean.

In the sign-off runs the partitions are timed through their timing views, so their registers
are not sinks of the top's tree. The flat timing times every register, on the flow's
extraction. It does not cover TT.

.. list-table:: Clock arrival in the flat timing, clean make signoff at f4eed73, flow's extraction (ps)
   :header-rows: 1

   * - Figure
     - Base
     - Final
     - eco1
     - 950
     - lp
   * - Mean ``clk`` arrival at every register, SS / FF
     - 648.6 / 346.7
     - 635.2 / 335.7
     - 635.8 / 336.1
     - 637.7 / 336.6
     - 625.3 / 332.8
   * - Mean ``aclk`` arrival at every register, SS / FF
     - 651.2 / 325.1
     - 640.3 / 320.7
     - 640.3 / 320.7
     - 643.7 / 325.5
     - 625.8 / 316.6
   * - ``clk`` at the hub's clock pin, SS
     - 443.2
     - 437.4
     - 437.4
     - 410.0
     - 389.9
   * - ``clk`` at the banks' clock pins, SS
     - 352.7 to 360.2
     - 350.3 to 364.8
     - 350.3 to 366.7
     - 349.3 to 361.7
     - 350.6 to 358.5

Each partition's own sign-off measures its tree from its own clock pin. The third column gives
the mean arrival at the partition's port registers, which the flow's view stage writes beside
each timing view and which the top's trunk is balanced to. It is read on the flow's
extraction. The hub is one layout in the base and final revisions, so its figures are the same
in both, and eco1 holds the final revision's partitions. lp's partitions are laid out on their
own, with the SRAM clock gates on their trees.

.. list-table:: Partitions from their own clock pin, clean make signoff at d086f62 (ps)
   :header-rows: 1

   * - Level and revision
     - All registers, SS / TT / FF (sign-off)
     - Port registers, SS / TT / FF (flow's extraction)
     - Port registers
   * - ``tl1_bank``, base
     - 282.7 / 198.9 / 151.5
     - 271.9 / 191.8 / 146.6
     - 507
   * - ``tl1_bank``, final
     - 294.3 / 208.3 / 159.6
     - 292.8 / 207.0 / 158.4
     - 507
   * - ``tl1_bank``, 950
     - 296.0 / 211.2 / 162.9
     - 289.4 / 207.2 / 160.5
     - 507
   * - ``tl1_bank``, lp
     - 290.5 / 205.8 / 157.7
     - 285.3 / 204.3 / 158.0
     - 507
   * - ``tl1_hub``, base
     - 229.4 / 162.7 / 125.1
     - 219.8 / 156.3 / 120.6
     - 5513
   * - ``tl1_hub``, final
     - 229.4 / 162.7 / 125.1
     - 219.8 / 156.3 / 120.6
     - 5513
   * - ``tl1_hub``, 950
     - 266.7 / 186.4 / 141.3
     - 229.2 / 163.6 / 126.4
     - 5513
   * - ``tl1_hub``, lp
     - 227.5 / 160.0 / 121.9
     - 213.3 / 151.0 / 116.0
     - 5513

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

The sign-off command picks the reference register at each corner alone, and the hand-off's
standalone constraints name the register of their own corner. The flow's final report loads
SS and FF in one session, in which a port's reference register is one pin for both corners,
so it picks the register nearest the mean at both at once. The layout is repaired to the
flow's pick, and sign-off's pick is the one that decides. The two can differ by a few ps at a
port. In run 2 of the run record "Clock trunk of the top and closure of the final revision"
they differed by about 5 ps at FF at the ``au_quad`` inputs of the hub, which the top's hold
margin of 10 ps in the flow (5 ps in the partitions) covers.

The paths from ``rst_n`` to ``l2_req_valid``, ``au_ready`` and ``flt_valid`` (section Resets and
sequencing) are fitted between hold and setup by hand and left to sign-off, since the flow reads
them far from sign-off. In the clean make signoff at f4eed73 the flow's final report reads the
setup at ``l2_req_valid`` below zero in every revision, where sign-off passes it (table Worst
paths of the top in section Port budgets).

The sign-off command holds the top's port registers within 5% of the period (58.8 ps, 52.6 ps in
the grade) of the mean at every corner in functional mode, and within 500 ps in shift mode. The
flat timing holds the registers at the top's ports to the mean of every register of their clock,
on the flow's extraction.

.. list-table:: Port registers from the mean clock arrival at SS, clean make signoff at f4eed73, largest offset and bound (ps)
   :header-rows: 1

   * - Clock, mode and timing
     - Base
     - Final
     - eco1
     - 950
     - lp
   * - ``clk``, functional, sign-off
     - 22.0 of 58.8
     - 30.9 of 58.8
     - 30.3 of 58.8
     - 28.1 of 52.6
     - 28.9 of 58.8
   * - ``aclk``, functional, sign-off
     - 1.1 of 117.6
     - 3.5 of 117.6
     - 3.6 of 117.6
     - 2.5 of 105.3
     - 1.6 of 117.6
   * - ``clk``, shift, sign-off
     - 21.0 of 500
     - 32.4 of 500
     - 31.6 of 500
     - 29.1 of 500
     - 30.0 of 500
   * - ``clk``, functional, flat timing
     - 31.0 of 58.8
     - 34.3 of 58.8
     - 33.8 of 58.8
     - 22.2 of 52.6
     - 33.9 of 58.8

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
- After ``rst_n`` rises, ``au_ready`` rises and the first quad may be presented as the
  interface's section Clocks and resets states.
- After ``aresetn`` rises with ``rst_n`` high, ``axi_awready``, ``axi_wready`` and
  ``axi_arready`` rise within two ``aclk`` cycles.
- An AXI4-Lite reset alone leaves the cache running and drops only the accesses and responses
  held in the front end.
- After shift mode, apply both resets before functional use, because the chains leave every
  register in an arbitrary state.

``rst_n`` gates ``l2_req_valid``, ``au_ready`` and ``flt_valid`` in the same cycle, as the
interface requires, so paths run through the block from an ``aclk``-timed input to ``clk``-timed
outputs. In the clean make signoff at f4eed73 the tightest of them for setup ends at
``l2_req_valid`` in every revision (table Worst paths of the top in section Port budgets).
``rst_n`` also reaches the counters' clock-gate enables. That path is the worst setup path of
the top in base, final and eco1. The grade's register file keeps the raw ``rst_n`` out of the
counters' writes, and its worst setup path runs from ``rst_n`` to the register file's read hold
register. In lp the path to ``l2_req_valid`` is the top's tightest setup path, and the tightest
into a register runs between two registers of a counter.

Port budgets
------------

The budgets below are those of the specification's section Budgets, as the top's functional
constraints set them for base, final, eco1 and lp. The 950 MHz grade has budgets of its own
(section Speed grade 950 MHz). A budget is the part of the period that the chip takes outside the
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
5,000 ps to the tester. The reference is the mean arrival at the top's own registers, among
which the front end, clocked through the test clock mux in this mode, stands late; a chip that
counts from the mean of every register of the block, the partitions' included, as the flat
timing does, finds that reference earlier at SS. The top's layout pads its inputs' paths into
registers at SS for a launch 30 ps before the constraints' reference, and the flat timing
judges their hold from the earlier one.

The top met these budgets in base, final, eco1 and lp, and the grade its own, in the clean make
signoff at f4eed73. The table gives the top's worst paths at sign-off, setup at SS and hold at
FF, and the hand-fitted path from ``rst_n`` to ``l2_req_valid`` as sign-off and the flow's final
report read it. In the grade that path is not among the worst hold paths at FF that sign-off
reports, so it holds at least the worst output's slack.

.. list-table:: Worst paths of the top, clean make signoff at f4eed73 (ps)
   :header-rows: 1

   * - Path
     - Base
     - Final
     - eco1
     - 950
     - lp
   * - Worst setup at SS, functional
     - +7.8, ``rst_n`` to a counter's clock-gate enable
     - +13.1, ``rst_n`` to a counter's clock-gate enable
     - +9.7, ``rst_n`` to a counter's clock-gate enable
     - +14.4, ``rst_n`` to ``u_register_file.read_hold_q[12]``
     - +61.9, between two registers of ``u_register_file.g_counter[0]``
   * - Worst hold at FF, functional
     - +12.3
     - +13.4
     - +10.6
     - +3.4, ``scan_in[2]`` to ``u_hub``
     - +5.7, ``au_quad[20]`` to ``u_hub``
   * - ``rst_n`` to ``l2_req_valid``, setup at SS
     - +70.4
     - +56.8
     - +57.8
     - +48.0
     - +57.5
   * - ``rst_n`` to ``l2_req_valid``, hold at FF
     - +48.6
     - +56.3
     - +55.9
     - at least +54.3, at ``l2_req_data[45]``
     - +56.5
   * - ``rst_n`` to ``l2_req_valid``, setup in the flow's final report
     - −13.6
     - −16.4
     - −15.7
     - −34.5
     - −22.7
   * - Worst setup at SS, shift
     - +627.1
     - +652.1
     - +652.7
     - +550.6
     - +684.3
   * - Worst hold at FF, shift
     - +12.3
     - +13.4
     - +10.6
     - +3.7
     - +5.7

Partition budgets
^^^^^^^^^^^^^^^^^

The partitions' own constraints, which their sign-off and their standalone constraints in the
hand-off carry, take every input as arriving 0.6 period after the reference edge and give every
output 0.6 period for the other side (specification, section Budgets). A partition laid out again
against them keeps to its 40% of the period at every pin, and the wire between two partitions
rests on the top's sign-off and the flat timing.

Every minimum delay of a partition is zero, except on the inputs that the top drives from its
own ports with no register between: ``rst_n`` and ``scan_in`` of every partition, and the hub's
``au_valid``, ``au_quad`` and ``flt_ready``. These take a minimum input delay of -50 ps, and
``rst_n`` one of -70 ps, in every revision and in both modes, so they may change up to 50 ps,
and ``rst_n`` up to 70 ps, before the clock edge reaches the partition's reference register. The
top launches them from its own reference register, which at FF, with the early derate on the
launch and the late one on the partition's clock pin, stands before the partition's reference
register by the offset in the table below; ``rst_n``'s stands farther, since the top times it
from ``aclk``'s registers in functional mode. The partitions' layouts pad these paths for the
budget, and their sign-off judges hold against it, so a top that places the partitions may rely
on it while the offset stays within the budget.

The flat timing measures the offset on each routed top as the late arrival at the partition's
clock pin, plus the early arrival of the partition's reference register from that pin, less the
launch, and fails where an offset at FF exceeds the budget that it reads from the partitions'
constraints. At SS the offsets are larger, and those paths hold there by far more than the
difference (the flat timing's summary of each revision).

.. list-table:: Offset of the top's launch before the partition's reference register at FF, functional / shift, clean make signoff at 401cbe7 (ps)
   :header-rows: 1

   * - Port and partition
     - Base
     - Final
     - eco1
     - 950
     - lp
   * - ``rst_n``, banks
     - 44.2 / 32.4
     - 44.1 / 29.9
     - 43.6 / 29.7
     - 41.9 / 29.2
     - 34.8 / 26.8
   * - ``rst_n``, hub
     - 29.2 / 17.5
     - 48.8 / 34.6
     - 48.8 / 34.9
     - 43.6 / 30.8
     - 40.8 / 32.8
   * - ``scan_in``, banks
     - 33.3 / 32.4
     - 25.8 / 29.9
     - 25.3 / 29.7
     - 25.1 / 29.2
     - 23.4 / 26.8
   * - ``scan_in``, hub
     - 18.4 / 17.5
     - 30.5 / 34.6
     - 30.5 / 34.9
     - 26.8 / 30.8
     - 29.4 / 32.8
   * - ``au_valid``, hub
     - 18.4 / 17.5
     - 30.5 / 34.6
     - 30.5 / 34.9
     - 26.8 / 30.8
     - 29.4 / 32.8
   * - ``au_quad``, hub
     - 18.4 / 17.5
     - 30.5 / 34.6
     - 30.5 / 34.9
     - 26.8 / 30.8
     - 29.4 / 32.8
   * - ``flt_ready``, hub
     - 18.4 / 17.5
     - 30.5 / 34.6
     - 30.5 / 34.9
     - 26.8 / 30.8
     - 29.4 / 32.8

Each cell gives the largest offset over the partition's copies, as the integration notes'
collection prints it (``scripts/integration/collect.py --tables budgets``). The largest is
48.8 ps, at ``rst_n`` into the hub of the final revision and of eco1 in functional mode, within
its budget of 70 ps; that path holds with +146.0 ps (final) and +146.1 ps (eco1) at FF. The largest of the other inputs is
34.9 ps, within 50 ps. The worst hold slack of these paths at FF is +43.3 ps, at ``au_quad``
into eco1's hub in shift mode.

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
``scan_en`` 0) was neither timed nor simulated. The RTL's assertions are off while ``scan_en``
is high and from then until the next core reset, so a simulation of the chip may shift with the
block's partners driving any value.

Chain n runs from ``scan_in[n]`` to ``scan_out[n]``. Every flip-flop is a scan flip-flop, and
the chains were stitched by location after the first global placement. Each chain holds at
most 1,500 flip-flops. Some chains invert, since the stitching takes each flip-flop's
inverted output, and the test patterns must allow for it. The lengths and inversions below
were traced from the routed netlists of each revision in the shift run.

.. list-table:: Scan chains, traced in the clean make signoff at f4eed73, flip-flops a chain
   :header-rows: 1

   * - Chains
     - Level
     - Base
     - Final
     - eco1
     - 950
     - lp
     - Inverting
   * - 0 and 1
     - ``u_hub``
     - 1,122
     - 1,122
     - 1,122
     - 1,122
     - 1,122
     - no
   * - 2 to 5
     - ``u_hub``
     - 1,121
     - 1,121
     - 1,121
     - 1,121
     - 1,121
     - yes
   * - 4k+6 to 4k+8
     - bank k, ``u_bank0`` to ``u_bank3``
     - 1,263
     - 1,287
     - 1,287
     - 1,287
     - 1,287
     - yes
   * - 4k+9
     - bank k, ``u_bank0`` to ``u_bank3``
     - 1,262
     - 1,286
     - 1,286
     - 1,286
     - 1,286
     - no
   * - 22 to 24
     - the top level
     - 292
     - 292
     - 292
     - 292
     - 292
     - no
   * - 25
     - the top level
     - 291
     - 291
     - 292
     - 291
     - 292
     - yes, no in eco1 and lp

eco1's freeze register is a spare scan flip-flop that joined chain 25, which it lengthens to 292
and no longer inverts. In lp, whose RTL holds the freeze, chain 25 also holds 292 flip-flops
and does not invert.

The partitions' chains have no lockup latch. The top has one, ``scan_lockup_0`` (a
``DLLx1_ASAP7_75t_R``), where one of its chains passes between the front end's ``aclk``
registers and the ``clk`` registers. In shift mode both are clocked by ``clk``, and the latch
keeps the chain safe against the skew between the two trees.

In the clean make signoff at f4eed73 the shift run simulated the top's routed netlist with every
partition's routed netlist of the same revision (the final revision's for eco1), zero delay,
with ``test_mode`` and ``scan_en`` at 1 and ``clk`` at 100 MHz. It drove a pseudo-random bit
stream into every ``scan_in`` and compared every ``scan_out`` with the stream sent one chain
length earlier, with the traced inversion, for 256 to 1,228 bits a chain in the base revision,
256 to 1,252 in the final revision and the grade, and 256 to 1,251 in eco1 and lp. All 26 chains of
each revision gave 0 wrong bits. This proves that every chain is
connected from its input to its output in the traced length and inversion, that every clock gate
opens in shift mode, and that the mux clocks the front end from ``clk``. It does not prove shift
timing. Shift timing rests on the sign-off command, which met setup and hold in shift mode at
every level of every revision (the top's setup at SS in table Worst paths of the top, the
partitions' over +3,600 ps), and on the flat timing, which meets hold in shift mode with
+24.1 ps at SS in the base revision, +30.8 ps in the final revision and eco1, +24.9 ps in the
grade and +18.5 ps in lp, and +7.4 ps at FF in each but lp, which holds +8.3 ps.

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

The sign-off configuration names four points on each such strap, 4 µm apart, as ideal sources,
400 points a rail. The analysis therefore leaves out the package, the bumps and the chip's grid,
and their drop comes on top of the block's. At the base revision's 284.9 mW in the clean make
signoff at f4eed73 and 0.7 V a bump carries about 11.6 mA on average, at the grade's 320.2 mW
about 13.1 mA and at lp's 235.0 mW about 9.6 mA. A chip whose bumps fall elsewhere must repeat
the analysis.

Power of each level
^^^^^^^^^^^^^^^^^^^

Power is measured at TT in functional mode on the testbench's workload run. The activity
comes from a run without cell delays, so glitch power is left out. The SRAMs' power is what
their views and the specification's figures state, so every power and drop figure is an
estimate. At the top each partition copy counts with the power of its own run. eco1 holds the
final revision's partitions, and the grade's SRAMs draw 950/850 of the specification's power
(section Speed grade 950 MHz). lp's partitions stop each SRAM's clock while it is idle
(section Low-power stepping lp).

.. list-table:: Power at TT, clean make signoff at f4eed73 (mW)
   :header-rows: 1

   * - Level
     - Base
     - Final
     - eco1
     - 950
     - lp
   * - ``tl1_bank``, each copy
     - 64.2
     - 64.6
     - −
     - 72.0
     - 52.7
   * - ``tl1_hub``
     - 24.5
     - 25.0
     - −
     - 28.4
     - 20.7
   * - ``naartjie_tl1``, with its partitions
     - 284.9
     - 287.1
     - 287.1
     - 320.2
     - 235.0
   * - ``naartjie_tl1``, its own cells
     - 3.5
     - 3.7
     - 3.7
     - 3.7
     - 3.3

The top's own cells are the total less the partitions' power.

IR drop between levels
^^^^^^^^^^^^^^^^^^^^^^

The static drop limit of 3% per rail is shared out between the levels, because their drops
add. The top takes 2%, measured from the bumps to the partitions' pins and its own cells, and
each partition 1%, measured from its own M6 pins.

.. list-table:: Static drop at the worst point, clean make signoff at f4eed73
   :header-rows: 1

   * - Level and revision
     - Limit
     - ``VDD``
     - ``VSS``
   * - ``naartjie_tl1``, base
     - 2%
     - 1.52% (10.7 mV at ``u_bank0``)
     - 1.94% (13.6 mV at ``u_bank3``)
   * - ``naartjie_tl1``, final
     - 2%
     - 1.53% (10.7 mV at ``u_bank0``)
     - 1.95% (13.6 mV at ``u_bank3``)
   * - ``naartjie_tl1``, eco1
     - 2%
     - 1.53% (10.7 mV at ``u_bank0``)
     - 1.95% (13.6 mV at ``u_bank3``)
   * - ``naartjie_tl1``, 950
     - 2%
     - 1.71% (12.0 mV at ``u_bank0``)
     - 1.93% (13.5 mV at ``u_bank3``)
   * - ``naartjie_tl1``, lp
     - 2%
     - 1.25% (8.8 mV at ``u_bank0``)
     - 1.59% (11.1 mV at ``u_bank3``)
   * - ``tl1_bank``, base
     - 1%
     - 0.73%
     - 0.74%
   * - ``tl1_bank``, final
     - 1%
     - 0.73%
     - 0.74%
   * - ``tl1_bank``, 950
     - 1%
     - 0.82%
     - 0.83%
   * - ``tl1_bank``, lp
     - 1%
     - 0.55%
     - 0.56%
   * - ``tl1_hub``, base
     - 1%
     - 0.55%
     - 0.70%
   * - ``tl1_hub``, final
     - 1%
     - 0.55%
     - 0.71%
   * - ``tl1_hub``, 950
     - 1%
     - 0.57%
     - 0.61%
   * - ``tl1_hub``, lp
     - 1%
     - 0.67%
     - 0.44%

A cell in a bank sees at most 1.52% + 0.73% = 2.25% on ``VDD`` and 1.94% + 0.74% = 2.68% on
``VSS`` in the base revision, 2.26% and 2.69% in the final revision and eco1, 2.52% and 2.76% in
the grade, and 1.81% and 2.15% in lp, inside the 3%. A cell in the hub sees at most 2.28% on
``VDD`` (in the grade) and 2.65% on ``VSS`` (in the final revision and eco1). In lp the hub's
sum on ``VDD``, 1.92%, is the larger of the two.

``make signoff`` splits the top's worst drop on each rail by layer with the project's split
script, which rebuilds the grid's resistors from the sign-off run's drop files. The table gives
the current-weighted split, in which each node's drop is the mean of the splits of the nodes that
feed it, weighted by their currents. Other holds the lateral M6 wires, the layers below and the
step from the pin to the instance. The groups are rounded, so their sum may differ from the
total by 0.01 mV. The last column is the share of the steepest path from the sources that lies
on the banks' M6 pin straps, which carry nearly all of it.

.. list-table:: The top's worst static drop by layer, clean make signoff at f4eed73 (mV)
   :header-rows: 1

   * - Revision
     - Rail and worst point
     - Source points, M9 and V8
     - M8
     - V7, M7 and V6
     - Banks' M6 pin straps
     - Other
     - Total
     - Steepest path, on the M6 pin straps
   * - base
     - ``VDD`` at ``u_bank0``
     - 1.06
     - 5.58
     - 2.29
     - 1.71
     - 0.03
     - 10.67
     - 10.63
   * - base
     - ``VSS`` at ``u_bank3``
     - 1.59
     - 4.57
     - 2.04
     - 5.32
     - 0.04
     - 13.55
     - 13.19
   * - final
     - ``VDD`` at ``u_bank0``
     - 1.06
     - 5.61
     - 2.31
     - 1.72
     - 0.03
     - 10.73
     - 10.67
   * - final
     - ``VSS`` at ``u_bank3``
     - 1.61
     - 4.60
     - 2.04
     - 5.35
     - 0.04
     - 13.64
     - 12.88
   * - eco1
     - ``VDD`` at ``u_bank0``
     - 1.06
     - 5.61
     - 2.31
     - 1.72
     - 0.03
     - 10.73
     - 10.67
   * - eco1
     - ``VSS`` at ``u_bank3``
     - 1.61
     - 4.60
     - 2.04
     - 5.35
     - 0.04
     - 13.64
     - 12.88
   * - 950
     - ``VDD`` at ``u_bank0``
     - 1.19
     - 6.26
     - 2.56
     - 1.91
     - 0.04
     - 11.96
     - 11.93
   * - 950
     - ``VSS`` at ``u_bank3``
     - 1.41
     - 5.02
     - 2.00
     - 5.05
     - 0.05
     - 13.53
     - 13.23
   * - lp
     - ``VDD`` at ``u_bank0``
     - 0.87
     - 4.59
     - 1.88
     - 1.40
     - 0.02
     - 8.77
     - 8.75
   * - lp
     - ``VSS`` at ``u_bank3``
     - 1.29
     - 3.77
     - 1.68
     - 4.37
     - 0.03
     - 11.13
     - 10.97


Pins and outline
----------------

The die is 305.478 µm by 228.960 µm, fixed at RTL freeze (the specification's section RTL
freeze). The top routes signals on M2 to M7 and power on M8 and M9, so the chip routes no
wire across the block. The positions below are the pin centres that the top's floorplan
places, measured from the die's lower left corner. Every revision uses them unchanged.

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

Every revision must keep every pin in the same place. The project's pin check compares two
layouts of a level and fails on any difference in the outline or in any pin's shapes, layers or
positions. It compares the routed DEF of every level, base against final, and the LEF abstracts
of both partitions, then the same for the grade and for lp against the final revision, and
eco1's top against the final top. In the clean make signoff at f4eed73 it found 0 differences in
each, lp against final included, over 520 pins in the bank, 2,563 in the hub and 1,220 at the
top. The top's own abstract is not part of the check.

The west street between banks 0 and 1 holds a repeater bay of 16 µm at its middle, from x 67.6
to 83.6 µm. It holds one repeater on each of the L2 link's 334 wires between the west strip and
the hub, in both directions, and the tap of the hub's clock branch. The L2 link's registers and
drivers stand in the west strip at the mouth of the street, beside the ``l2_*`` pins. The bay
lies inside the outline and changes nothing at the pins. The specification's section Floorplan
gives the channels and what each holds.

Revisions
---------

The revision is read in ``CONFIG.SECTORED``. In the base revision every L2 request asks for a
whole line, and in the final revision for exactly one sector, so the L2 that the chip pairs
with the block must answer the revision that it receives. The miss port carries the sector
mask in both revisions.

The metal revision eco1 is the final revision with ``CTRL.FREEZE``, which stops the event
counters, made in metal on the top's spare cells. Software tells it apart by
``CONFIG.METAL_REVISION`` (bits 23 to 20), which reads 1 in eco1 and 0 in base and final. Its
ports, pins, outline, timing budgets and partitions are those of the final revision, so a chip
built for the final revision takes eco1 without change. In base and final ``CTRL`` bit 3 reads
0 and ignores writes, so software that sets ``FREEZE`` must read ``METAL_REVISION`` first if it
relies on the freeze.

Speed grade 950 MHz
-------------------

The final revision also ships as a speed grade at 950 MHz, the revision ``950`` of every level
(``tl1_bank-950``, ``tl1_hub-950`` and ``naartjie_tl1-950``). Its outline, signal and supply
pins, ports, registers and cycle behaviour are those of the final revision, and it does not
carry the change of eco1, so software cannot tell it from the final revision by its registers.
The pin check compares every level of the grade with the final revision, supply pins included.
A chip built for the final revision takes the grade with the clocks and budgets below.

.. list-table::
   :header-rows: 1

   * - Port
     - Functional mode
     - Shift mode
   * - ``clk``
     - 1,052.6 ps (950 MHz)
     - 10 ns (100 MHz)
   * - ``aclk``
     - 2,105.2 ps (475 MHz)
     - not used

``aclk`` is ``clk`` divided by two outside the block, as in section Clocks, and every path
between the two clocks is timed as a synchronous path of one ``clk`` period. The constraints
carry the same 35 ps of setup and 8 ps of hold uncertainty.

The units beyond the ports run on the same clocks, so each budget keeps its share of the
period. The grade's budgets are therefore 31 to 124 ps shorter than those of section Port
budgets, and the chip must meet them as the grade's own figures. The reference register,
the minimum delays of zero, the input driver, the output load and the design rules are those
of section Port budgets, and so are the budgets in shift mode.

.. list-table:: Port budgets of the grade in functional mode
   :header-rows: 1

   * - Interface
     - Ports
     - Direction
     - Budget at 950 MHz
     - At 850 MHz
     - Reference
   * - Address unit
     - ``au_valid``, ``au_quad``
     - in
     - 421 ps
     - 470 ps
     - ``clk``, mean arrival
   * - Address unit
     - ``au_ready``
     - out
     - 421 ps
     - 470 ps
     - ``clk``, mean arrival
   * - Filter
     - ``flt_ready``
     - in
     - 421 ps
     - 470 ps
     - ``clk``, mean arrival
   * - Filter
     - ``flt_valid``, ``flt_data``, ``flt_tag``
     - out
     - 421 ps
     - 470 ps
     - ``clk``, mean arrival
   * - L2 link
     - ``l2_req_credit``, ``l2_fill_valid``, ``l2_fill_id``, ``l2_fill_sector``,
       ``l2_fill_data``
     - in
     - 582 ps
     - 650 ps
     - ``clk``, mean arrival
   * - L2 link
     - ``l2_req_valid``, ``l2_req_data``
     - out
     - 582 ps
     - 650 ps
     - ``clk``, mean arrival
   * - AXI4-Lite
     - ``axi_awvalid``, ``axi_awaddr``, ``axi_wvalid``, ``axi_wdata``, ``axi_wstrb``,
       ``axi_bready``, ``axi_arvalid``, ``axi_araddr``, ``axi_rready``
     - in
     - 1,056 ps
     - 1,180 ps
     - ``aclk``, mean arrival
   * - AXI4-Lite
     - ``axi_awready``, ``axi_wready``, ``axi_bvalid``, ``axi_bresp``, ``axi_arready``,
       ``axi_rvalid``, ``axi_rdata``, ``axi_rresp``
     - out
     - 1,056 ps
     - 1,180 ps
     - ``aclk``, mean arrival
   * - Resets
     - ``rst_n``
     - in
     - 263 ps
     - 294 ps
     - ``aclk``, mean arrival
   * - Resets
     - ``aresetn``
     - in
     - 526 ps
     - 588 ps
     - ``aclk``, mean arrival
   * - Scan
     - ``scan_in``
     - in
     - 421 ps
     - 470 ps
     - ``clk``, mean arrival
   * - Scan
     - ``scan_out``
     - out
     - 421 ps
     - 470 ps
     - ``clk``, mean arrival
   * - Test
     - ``test_mode``, ``scan_en``
     - in
     - not timed
     - not timed
     - constant in each mode

The grade's partitions keep the budgets of section Partition budgets at the grade's period,
the hold budget of -50 ps included.

The grade's bank is the final revision's synthesized netlist laid out at the grade's
constraints, and its hub and top are synthesized again at the grade's period, so its netlists,
parasitics and timing views are its own. ``make handoff`` gathers them in
``build/handoff/LEVEL-950/``, and the grade's top reads the views of the grade's partitions.

The drop analysis of the grade takes the SRAM power at 950/850 of the specification's
figures, 8.94 mW per ``fakeram_256x128``, 2.24 mW per ``fakeram_32x46`` and 3.35 mW per
``fakeregfile_64x64``, because dynamic power scales with the clock. The static drop limit of 3%
per rail is split as in section IR drop between levels, 2% for the top and 1% for each
partition, and the bump plan is that of section Bump plan. The grade's power and drop figures
are those of its own sign-off runs, and sections Power of each level and IR drop between levels
give them beside those of the other revisions. The top carries 48 VSS straps on M7 more than the
final revision (specification, Speed grade 950 MHz), which a chip that reads the top's abstract
sees only as M7 blockage over the banks. Every pin, supply pins included, is where the final
revision has it.

Low-power stepping lp
---------------------

The low-power stepping lp is the final revision with a clock gate in front of every SRAM clock
pin and with eco1's freeze in its RTL (specification, Low-power stepping lp). It is the revision
``lp`` of every level (``tl1_bank-lp``, ``tl1_hub-lp`` and ``naartjie_tl1-lp``). Its outline,
signal and supply pins, ports, clocks and port budgets are those of the final revision, and its
hand-off holds the same views in the same form, timing views included, made from its own
layouts. The pin check compares every level of lp with the final revision, supply pins
included, and found 0 differences in the clean make signoff at d086f62. A chip built for the
final revision therefore takes lp without change.

The SRAM clocks are gated inside the partitions, at each of the bank's eight SRAMs and at the
clock pins of the hub's two window SRAMs. Each gate is enabled by its SRAM's ``ce_in`` and held
open by ``scan_en``, so every SRAM is clocked at each ``clk`` edge in shift mode. The top has no
SRAM and no gate of this kind. The gating changes no port, but lp's partitions have timing
views of their own, and in the clean make signoff at d086f62 the hub's clock pin loads 2.77 fF in
lp against 1.75 fF in the final revision (table Input capacitance in the slow views). Software tells lp apart by ``CONFIG.STEPPING`` (bits 27 to 24), which reads 1 in lp
and 0 in every other revision, and ``CTRL.FREEZE`` behaves as in eco1 (the interface's section
Low-power stepping lp).

The workload figures below are those of the sign-off runs of the clean make signoff at
f4eed73 (section Power of each level). The idle figures come from the run record "Idle power of
the final revision and lp", which simulated each level's routed netlist with its ports idle
after reset, on the final revision's released build and lp's first layouts, because the idle
power runs of the clean make signoff did not start. At the top each partition copy counts with
its own run, as in section Power of each level.

.. list-table:: Power at TT, the final revision against lp (mW)
   :header-rows: 1

   * - Level
     - Workload, final
     - Workload, lp
     - Idle, final
     - Idle, lp
   * - ``tl1_bank``, each copy
     - 64.6
     - 52.7
     - 61.4
     - 43.0
   * - ``tl1_hub``
     - 25.0
     - 20.7
     - 16.2
     - 7.0
   * - ``naartjie_tl1``, with its partitions
     - 287.1
     - 235.0
     - 263.0
     - 180.1

Every figure in this table is an estimate. The SRAMs' views charge their power on every rising
edge of the clock pin, whatever ``ce_in`` is, so the saving is what those views give, and an
SRAM that already stops its clock inside while idle would save less. The 166 mW that the
specification fixes for the 34 SRAM instances of the top and its partitions stay in both
revisions.

Spare cells
-----------

Every level holds spare gates and spare scan flip-flops for later changes in metal, in
clusters over its logic (specification, Spare cells). Their inputs are tied low, their
outputs open, and the flip-flops are clock sinks of the level's tree with their scan enable on
``scan_en``, off every chain. They draw leakage only, and they are in every view and netlist of
the hand-off under names that start with ``spare_``.

.. list-table::
   :header-rows: 1

   * - Level
     - Clusters
     - Spare cells, tie cells included
     - Used by eco1
   * - ``tl1_bank``
     - 12 of 23 cells each, 2.0 µm²
     - 276, of which 12 scan flip-flops
     - none
   * - ``tl1_hub``
     - 26 of 23 cells each
     - 598, of which 26 scan flip-flops
     - none
   * - ``naartjie_tl1``
     - 6 of 23 cells, and 3 of 76 cells beside the register file
     - 366, of which 12 scan flip-flops
     - 25 gates and 1 scan flip-flop, in the three large clusters

A change is planned by ``scripts/eco/plan_eco1.py``, which finds the nets that it taps in the
frozen layout by simulation, and made by the layout stage ``flow/metal_eco.tcl`` on the routed
database, which connects the spares and routes the changed nets with the router's incremental
mode. eco1 redrew signal wires on M2 to M7 and the vias V1 to V6 in the register file's region of
the top. The M1 mask, every base layer and M8 and M9 are those of the final revision. The
vias V1 that the change added or took away at cells' M1 pins lie within those pins, and the
frozen check counts them as 129 changes on M1 (section Known limits and open items).

Hand-off views
--------------

``make handoff`` gathers the views of every level in every revision into
``build/handoff/LEVEL-REVISION/``, and ``make handoff-LEVEL-REVISION`` gathers one level. The
top's metal revision is in ``build/handoff/naartjie_tl1-eco1/``, and reads the partitions'
views of the final revision. The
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
     - the final database, with the occupied layers obstructed, by the layout's abstract
       script. A partition's abstract is the one that the top level was built with, and the
       top's is written for the hand-off.
   * - Liberty
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - the final database on its extracted wires, one corner (SS, TT, FF) a session, with the
       tree's insertion delay in the arcs, by the layout's view script, which serves every
       level. A partition's views are those that the top level was built with, and the top's
       are written for the hand-off.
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
the driving cell and the output load with which the block was signed off. The view script also
writes the mean ``clk`` arrival at the level's port registers beside each view, which the top's
trunk reads for the partitions. That file is not handed over, and the top's figures are given
in section Insertion delay.

Every partition input but the clock drives one buffer that stands at its pin, and no later step
buffers the wire from the pin to it, so a partition's view shows that buffer's input at each
pin. The top's own inputs have no such buffer.

.. list-table:: Input capacitance in the slow views, clean make signoff at d086f62 unless a row names another run (fF)
   :header-rows: 1

   * - Level and revision
     - Largest at a data input
     - Clock pins
   * - ``tl1_bank``, base
     - 0.96 (``fill_data[115]``)
     - 3.04 at ``clk``
   * - ``tl1_bank``, final
     - 1.00 (``fill_data[129]``)
     - 1.58 at ``clk``
   * - ``tl1_bank``, 950
     - 0.95 (``fill_data[175]``)
     - 1.48 at ``clk``
   * - ``tl1_bank``, lp
     - 0.94 (``fill_data[221]``)
     - 1.87 at ``clk``
   * - ``tl1_hub``, base and final
     - 1.26 (``l2_fill_data[246]``)
     - 1.75 at ``clk``
   * - ``tl1_hub``, 950
     - 1.22 (``l2_fill_data[156]``)
     - 6.66 at ``clk``
   * - ``tl1_hub``, lp
     - 1.33 (``l2_fill_data[233]``)
     - 2.77 at ``clk``
   * - ``naartjie_tl1``, base
     - 2.75 (``rst_n``)
     - 10.26 at ``clk``, 8.68 at ``aclk``
   * - ``naartjie_tl1``, final
     - 2.39 (``rst_n``)
     - 9.82 at ``clk``, 8.04 at ``aclk``
   * - ``naartjie_tl1``, eco1, clean make signoff at f4eed73
     - 2.93 (``rst_n``)
     - 9.99 at ``clk``, 8.84 at ``aclk``
   * - ``naartjie_tl1``, 950, clean make signoff at f4eed73
     - 1.80 (``l2_fill_data[31]``)
     - 10.50 at ``clk``, 8.89 at ``aclk``
   * - ``naartjie_tl1``, lp
     - 1.72 (``l2_fill_data[172]``)
     - 9.79 at ``clk``, 8.53 at ``aclk``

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

``make signoff`` builds the hand-off views and runs both checks. In the clean make signoff at
f4eed73 it built the views of every level of base, final, the grade and lp and of eco1's top,
all 52 cases passed (24 of base and final, 4 of eco1, 12 of the grade and 12 of lp), and the
comparison failed the moved reset delay, as it must. The committed and the standalone
constraints gave the slacks below alike to 0.01 ps in every case. eco1 has no partitions of its
own.

.. list-table:: Comparison of the standalone constraints, clean make signoff at f4eed73, flow's extraction, worst setup / worst hold (ps)
   :header-rows: 1

   * - Level
     - Mode and corner
     - Base
     - Final
     - eco1
     - 950
     - lp
     - Constraint lines compared
   * - ``tl1_bank``
     - func, SS
     - +106.37 / +24.07
     - +93.99 / +29.68
     - −
     - +33.49 / +25.00
     - +138.11 / +32.24
     - 1,564
   * - ``tl1_bank``
     - func, FF
     - +292.27 / +6.90
     - +264.78 / +7.22
     - −
     - +222.43 / +9.13
     - +289.13 / +10.87
     - 1,564
   * - ``tl1_bank``
     - shift, SS
     - +3,709.00 / +41.75
     - +3,710.93 / +48.01
     - −
     - +3,708.43 / +26.04
     - +3,676.47 / +38.81
     - 1,564
   * - ``tl1_bank``
     - shift, FF
     - +3,822.28 / +17.49
     - +3,849.61 / +14.46
     - −
     - +3,847.93 / +13.40
     - +3,821.16 / +15.26
     - 1,564
   * - ``tl1_hub``
     - func, SS
     - +71.54 / +30.78
     - +71.54 / +30.78
     - −
     - +56.17 / +27.72
     - +91.70 / +24.28
     - 7,691
   * - ``tl1_hub``
     - func, FF
     - +261.87 / +7.43
     - +261.87 / +7.43
     - −
     - +221.84 / +7.45
     - +273.51 / +8.38
     - 7,691
   * - ``tl1_hub``
     - shift, SS
     - +3,678.03 / +52.66
     - +3,678.03 / +52.66
     - −
     - +3,668.91 / +48.43
     - +3,667.11 / +41.88
     - 7,691
   * - ``tl1_hub``
     - shift, FF
     - +3,811.50 / +16.45
     - +3,811.50 / +16.45
     - −
     - +3,814.49 / +15.05
     - +3,817.21 / +14.03
     - 7,691
   * - ``naartjie_tl1``
     - func, SS
     - +4.66 / +25.44
     - +13.80 / +32.79
     - +12.05 / +32.20
     - +8.42 / +25.81
     - +52.70 / +26.26
     - 3,661
   * - ``naartjie_tl1``
     - func, FF
     - +136.15 / +12.42
     - +132.33 / +13.63
     - +132.81 / +11.47
     - +104.68 / +8.73
     - +126.00 / +10.24
     - 3,661
   * - ``naartjie_tl1``
     - shift, SS
     - +626.14 / +25.44
     - +651.92 / +32.79
     - +652.91 / +32.20
     - +558.97 / +25.81
     - +687.62 / +14.79
     - 3,657
   * - ``naartjie_tl1``
     - shift, FF
     - +786.06 / +12.42
     - +790.97 / +13.63
     - +791.32 / +13.40
     - +739.57 / +9.84
     - +796.82 / +11.64
     - 3,657

These sessions read the flow's own extraction, not the sign-off command's, so their slacks
differ from the sign-off figures by a few ps. The base top's setup at SS in functional mode
is +4.66 ps here against +7.8 ps at sign-off.

To regenerate the views and check them::

    make handoff
    make check-handoff-sdc
    make check-handoff-sdc-fails

Known limits and open items
---------------------------

The project's pending list, ``tb/pending``, holds two rows: the locked row ``*`` of the
testbench, which is locked for the 950 MHz grade, and eco1's frozen layer M1, the first item
below. The sign-off of eco1's top ends SIGNOFF OPEN on that item, and ``make signoff`` counts a
run that ends SIGNOFF OPEN as failed, so the clean make signoff at f4eed73 listed eco1's sign-off
as failed. Base, final, the grade and lp keep nothing pending. The items below are the limits
that remain, from the sign-off reports and the layout's logs. None is waived.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Run
   * - eco1's frozen check reads changes on M1, the one open item of its sign-off, which
       ``tb/pending`` lists. Every change is an M1 to M2 via (V1) that the change's route added
       at a cell's M1 pin or took away from one, and no M1 wire changed. Each via's M1 shape
       lies within its pin, so the M1 mask equals the final top's.
     - 129 changes on M1, SIGNOFF OPEN with 29 checks passed
     - clean make signoff at f4eed73, ``naartjie_tl1-eco1``
   * - The flow picks the port budgets' reference register with SS and FF loaded together,
       and sign-off at each corner alone (section How the budgets count). The layout is
       repaired to the flow's pick, and the top's hold margin of 10 ps covers the difference.
       The paths from ``rst_n`` to ``l2_req_valid``, ``au_ready`` and ``flt_valid`` are
       fitted by hand and left to sign-off, since the flow reads them far from sign-off.
     - about 5 ps at FF at the hub's ``au_quad`` inputs. Setup at ``l2_req_valid`` −13.6 ps
       (base), −16.4 ps (final), −15.7 ps (eco1), −34.5 ps (950) and −22.7 ps (lp) in the
       flow's final report, where sign-off passes every top (table Worst paths of the top)
     - run 2 of the run record Clock trunk of the top and closure of the final revision, and
       the clean make signoff at f4eed73, ``naartjie_tl1``
   * - Mutants survive at every level within the bars of 85% of the full draw and 70% of the
       control draw: bank 3 and 12, hub 12 and the top's 13, which inverts the window register
       file's write clock. None changes anything at the ports under the specification's rules
       for the inputs, as the run record Bench checks for the surviving mutants argues for
       each in its section Survivors of the clean run; no proof covers the arguments.
     - caught, top 29 of 30 and 20 of 20 in both revisions, bank 28 of 30 and 20 of 20 with
       its own bench (27 of 30 in the base revision by the top's bench alone), hub 29 of 30
       and 20 of 20
     - clean run at 4ba898e, every level
   * - eco1 redraws signal wires on M2 to M7 and vias V1 to V6, and leaves M1 as it is, so a chip
       that had committed its M5 to M7 masks for the final revision cannot take eco1 without them.
     - M2 to M7 and V1 to V6 differ in the register file's corner, and M1 is equal
     - clean run at 4ba898e, ``naartjie_tl1-eco1``
   * - The DRC deck ran on part of each die, and layout against schematic was checked by
       tracing metal to the cells' pins, since the kit has no deck for it. At the top the
       partitions were traced to their pins only.
     - 143 of 713 windows at the top, 36 of 130 in the bank and 36 of 84 in the hub, in each
       revision
     - clean run at 4ba898e, every level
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
       as pins. The sign-off drop analysis feeds the bump plan's points directly.
     - 400 source points a rail
     - clean make signoff at f4eed73, ``naartjie_tl1``

The final top's slew at a bank's fill input and the final revision's flat hold miss, open in
release 1.0 (commit 50769e1), were closed by the partitions' pin buffers and the top's clock
trunk (run record Clock trunk of the top and closure of the final revision).
