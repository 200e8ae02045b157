Speed grade 950 MHz
===================

The grade is the final revision at 1.0526 ns in the final revision's outlines, pins, macros and
partitions (specification, Speed grade 950 MHz). This record gives the runs that closed it: the
development runs on the working build, in the order below, each with 8 layout threads, and the
clean run, one ``make signoff`` of a fresh clone with an empty build folder. Sign-off figures
of development runs come from ``signoff run`` with the checks named, each with its own output
folder; "slack" means the groups slack and electrical.

Where the grade started
-----------------------

Release 1.2's sign-off setup slack less the 123.4 ps that the period loses put the bank at
about -20 ps, the hub at about -40 ps and the top at about -110 ps. The first development
layouts of the grade (the bank on the final revision's netlist, the hub and the top synthesized
again at 1.0526 ns) read instead:

.. list-table:: First development layouts, flow's final stage (SS setup, FF hold, extracted wires)
   :header-rows: 1

   * - Level
     - Setup at global route (ps)
     - Setup, final (ps)
     - Hold, final (ps)
     - Sign-off setup / hold (ps)
   * - ``tl1_bank``
     - +16.3
     - +26.0
     - +9.2
     - +46.5 / +9.7 (whole run, SIGNOFF PASS)
   * - ``tl1_hub``
     - +22.5
     - +45.2
     - +8.1
     - +58.5 / +7.5 (whole run, SIGNOFF PASS)
   * - ``naartjie_tl1``
     - -85.6
     - -39.5
     - +7.8
     - -46.4 / - (slack)

Synthesis at the grade's period shortened the partitions' paths that the estimate had named:
the bank's tag stage and the hub's window both met in layout with SLVT shares of 1.1% and
0.5%, so neither partition needed any lever beyond its layout. The top's misses at sign-off
were all on ``rst_n``:

::

    fail setup/func/SS: -0.046428 ns (at least 0), rst_n to
      u_register_file.g_counter[3].u_counter.u_clock_gate.u_icg/ENA; 34 of 4836 endpoints miss

The 34 endpoints were the twelve counters' clock-gate enables, count registers and one event
capture register (-8.8 ps). The path ran through the register file's write decode, about 17
levels, because a counter's load and clear were qualified by ``write_perform``, which holds the
raw ``rst_n``.

Fixes and attempts at the top
-----------------------------

Each row is one development layout of the top, from synthesis or from the stage that changed,
judged by sign-off's slack check and, where named, its drop check. The hub's row names its
own layout beside it.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Sign-off setup / hold (ps)
     - VSS drop
     - Outcome
   * - 1
     - none (final RTL, synthesized at 1.0526 ns)
     - -46.4 / -
     - -
     - ``rst_n`` into the counters, as above
   * - 2
     - the grade's register file: counter writes without the raw ``rst_n``
     - +7.0 / +6.2
     - 15.2 mV (2.17%), whole run
     - the drop fails the top's 2%
   * - 3
     - VSS straps on M7 at the partitions' VSS pin middles (5)
     - -23.9 / +12.1
     - 14.6 mV (2.09%)
     - the drop still fails; a counter's carry misses setup
   * - 4
     - VSS straps in the middle of each gap over the banks (44) and 4 at pin middles; the
       counter's sum written in two halves
     - -9.9 / +4.9
     - 13.5 mV (1.93%)
     - the drop passes; the carry still misses
   * - 5
     - the halves taken out again; the top synthesized with 85 ps of setup uncertainty
     - +11.4 / -24.1
     - -
     - hold fails on ``au_quad`` into the hub, 193 endpoints at FF
   * - 6
     - the hub pads every short path to 25 ps
     - -336.8 / +8.3
     - -
     - a scan chain ends 17 buffers from ``scan_out[22]``
   * - 7
     - a chain's direction counts its scan output's wire too
     - +17.9 / -1.0
     - -
     - 10 ``au_quad`` endpoints at -1 ps
   * - 8
     - the hub pads every short path to 35 ps
     - +5.2 / +1.5
     - -
     - slack passes; the hub's own run fails slews of 253 ps on the L2 link's buffers
   * - 9
     - the hub pads only the address unit's inputs, as if they arrived 50 ps early
     - +14.4 / +3.4
     - -
     - slack passes at the top; the hub's layout checks pass

Attempt 2 is the grade's one RTL change (specification, The register file of the top). A
counter written or cleared in the first cycle of a core reset takes the value and is cleared
by ``rst_q`` in the next, before any read can see it, and the access is performed again after
the reset, so nothing differs at the ports. The locked testbench passed on it (bench, 15 of 15,
``FIGURE hit_quads_per_kcycle 1000``, ``FIGURE hit_latency_cycles 10``).

The drop of attempt 2 was split by layer with ``scripts/ir_split.py`` on that whole run's drop
files (current-weighted, ``VSS`` at ``u_bank3``): 0.2 mV at the source points, 1.2 in M9, 0.4
in V8, 5.1 in M8, 0.4 in V7, 1.2 in M7, 0.8 in V6, and 6.0 on the step along the banks' M6 pin
straps, whose middles lay 0.7 to 2.1 µm from the nearest V6 array. ``VDD`` read 12.0 mV, with
1.9 on its pin straps, since a VDD strap lies on each bank's centre line. The straps of
attempts 3 and 4 go on M7 alone, so every pin stays.

Attempt 4's halves were a carry-select adder written out by hand. Synthesis does not read such
a text back as an adder and still built each half's carry as a chain of OR gates. With the
constraints' 35 ps its estimate of the layout placed the 48-bit chain within the period (998 ps
of 1,052.6), while sign-off found it 10 to 24 ps short on the routed layouts; at 85 ps of setup
uncertainty the same estimate read 945 ps, and the halves were taken out again, so the grade's
counters are the final revision's.

Attempts 5 to 9 follow the hub's inputs from the address unit. The top's input delays count
from its mean clock arrival, which at FF, with the early derate on the launch and the late one
on the hub's clock pin, stands about 50 ps before the hub's registers, so the top must pad
every ``au_quad`` path into the hub. In attempt 5 its hold repair stopped with "No room was
found in the rows for more hold cells". Padding inside the hub closed it, but at 35 ps on
every path the hub's row utilization rose from 70% to 86% and its own sign-off failed:

::

    fail slew/func/SS: 6 pins over; worst
      u_link.g_buffer[1].u_buffer.g_entry[0].u_entry.q[20]$_DFF_P_/D 0.2533 ns (at most 0.2)

The hub's layout now takes the address unit's inputs as arriving 50 ps before its edge for hold
repair alone, and pads only those paths (row utilization 75%). Its sign-off constraints are
unchanged.

Clean run
---------

``make signoff`` of a fresh clone of commit c2f82ec, with an empty build folder and 8 layout
threads, rebuilt every level of base, final, eco1 and the grade and ran the sign-off command and
the own checks on each. It ended after 11,421 s with exit 0 and "make signoff: every sign-off run
and own check passed" (CI and development runs shared the machine for part of that time).
Every sign-off run ended ``SIGNOFF PASS``:

::

    SIGNOFF PASS tl1_bank-950: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tl1_hub-950: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS naartjie_tl1-950: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

and so did ``tl1_bank``, ``tl1_hub`` and ``naartjie_tl1`` in base and final, and
``naartjie_tl1-eco1`` (30 passed, with ``[frozen]``). The grade's own checks all passed: the
four-state run, the scan shift through every chain of the routed netlists, the floorplan check
of each level, the SLVT share, flat timing, the hand-off views with their standalone
constraints (``check_handoff_sdc``, 12 cases of the grade, each equal to the project's), and the
pin check against the final revision:

::

    PASS pin_check build/tl1_bank-final/layout/final.def build/tl1_bank-950/layout/final.def: 520 pins, 0 differences
    PASS pin_check build/tl1_hub-final/layout/final.def build/tl1_hub-950/layout/final.def: 2563 pins, 0 differences
    PASS pin_check build/naartjie_tl1-final/layout/final.def build/naartjie_tl1-950/layout/final.def: 1220 pins, 0 differences
    PASS pin_check build/tl1_bank-final/layout/tl1_bank.lef build/tl1_bank-950/layout/tl1_bank.lef: 520 pins, 0 differences
    PASS pin_check build/tl1_hub-final/layout/tl1_hub.lef build/tl1_hub-950/layout/tl1_hub.lef: 2563 pins, 0 differences

The released levels built as in release 1.2's clean run. The first 16 hex digits of the SHA-256
of each synthesized netlist and routed DEF are those of the clean run at 5553157:

.. list-table::
   :header-rows: 1

   * - Level and revision
     - ``synth/synth.v``
     - ``layout/final.def``
     - Equal to release 1.2
   * - ``tl1_bank-base``
     - d783e22b3e6a42f9
     - 6635332f5ff1db76
     - yes
   * - ``tl1_hub-base``
     - be3fb9abd84941f7
     - 0f488fe5af4b29e7
     - yes
   * - ``naartjie_tl1-base``
     - 06b3d61d8e2020b1
     - 447d1dc1aff70564
     - yes
   * - ``tl1_bank-final``
     - 03016b729c2aee07
     - 6ebe39de9887aa02
     - yes
   * - ``tl1_hub-final``
     - be3fb9abd84941f7
     - 0f488fe5af4b29e7
     - yes
   * - ``naartjie_tl1-final``
     - 92db26c32ed5b3bd
     - edadab0758fa1e81
     - yes
   * - ``naartjie_tl1-eco1``
     - 8c763c595da89691
     - 85989f1c87135d5c
     - yes

Placed timing of the grade, as the flow read it at global route (SS setup with propagated
clocks, estimated wires, after repair): bank +16.3 ps, hub +17.3 ps, top +0.8 ps, with no
overflow at the top and 31 and 9 overflowed edges in the bank and the hub, which detailed
routing cleared (0 markers at every level). The flow's final report reads the top at -34.5 ps,
on ``rst_n`` to ``l2_req_valid``, a hand-fitted port path whose budget the flow counts from a
reference register picked with SS and FF loaded together; sign-off picks one at each corner and
passes it, as in the final revision (-16.4 ps in the flow there).

Before and after
----------------

Each level of the final revision at 850 MHz against the grade, from the clean run's sign-off
reports (setup at SS, hold at SS and FF, functional mode; power at TT on the workload's
activity), the SLVT share of the routed netlist (spares aside), the floorplan check's
utilization and the routed logic cells with the spares:

.. list-table::
   :header-rows: 1

   * - Figure
     - Bank, final
     - Bank, 950
     - Hub, final
     - Hub, 950
     - Top, final
     - Top, 950
   * - Setup at SS (ps)
     - +102.8
     - +46.5
     - +82.8
     - +70.2
     - +13.1
     - +14.4
   * - Setup at FF (ps)
     - +264.4
     - +219.6
     - +258.4
     - +223.1
     - +126.2
     - +101.4
   * - Hold at SS (ps)
     - +31.9
     - +24.1
     - +30.7
     - +28.4
     - +32.1
     - +25.6
   * - Hold at FF (ps)
     - +8.7
     - +9.7
     - +7.6
     - +7.5
     - +13.4
     - +3.4
   * - Power at TT (mW)
     - 64.6
     - 72.0
     - 25.0
     - 28.4
     - 287.1 with the partitions
     - 320.2 with the partitions
   * - Leakage at TT (mW)
     - 1.04
     - 1.04
     - 0.27
     - 0.27
     - 0.016 own cells
     - 0.017 own cells
   * - SLVT share
     - 1.0%
     - 1.1%
     - 0.3%
     - 0.2%
     - 5.6%
     - 7.6%
   * - Utilization, netlist and spares
     - 55.90%
     - 55.90%
     - 52.75%
     - 52.69%
     - −
     - −
   * - Routed logic cells, spares
     - 23,507, 276
     - 23,665, 276
     - 26,458, 598
     - 28,332, 575
     - 13,315, 366
     - 11,154, 366
   * - Static drop, worse rail
     - 0.74%
     - 0.83%
     - 0.71%
     - 0.61%
     - 1.95% (VSS)
     - 1.93% (VSS)

The top's drop at the grade is 12.0 mV (1.71%) on VDD and 13.5 mV (1.93%) on VSS, each with the
four banks at 72.0 mW and the hub at 28.4 mW from their own runs; with a bank's 0.82% and 0.83%
the rails reach 2.52% and 2.76% of 3%. Flat timing of the grade (the own check, every partition
copy's netlist and parasitics): setup +8.4 ps, hold +7.4 ps at FF and +25.0 ps at SS, port
registers within 22.2 ps of their mean at SS against 52.6 ps. The grade's hub has 1,874 more
routed cells than the final one, 1,847 of them hold buffers, and the top 2,161 fewer, 2,077 of
them hold buffers: the padding of the address unit's inputs moved from the top into the hub.
The buffers were counted by their names in the routed netlists, not traced to their nets.

Not run or not closed
---------------------

- On the clean run's build, after it, the sign-off command ran with ``--release`` on the
  grade's three levels, as ``make release`` runs them, and each ended ``SIGNOFF PASS`` (29, 29 and
  30 passed, against the recorded figures; 356, 454 and 960 s). ``make release`` as a whole was
  not run again: the release runs of release 1.2 stand for base, final and eco1, whose netlists
  and layouts are the same files.
- The grade's top keeps +3.4 ps of hold at FF and +14.4 ps of setup at SS, the thinnest margins
  of any level. The hub's padding of the address unit's inputs was a layout margin that the
  hub's own sign-off did not see, until the budget moved into the hub's constraints (section
  Hold budget of the address unit's inputs).
- The grade's top mutants keep the top's survivor 13 (the window register file's write clock
  inverted), argued as in release 1.2 (run record "Bench checks for the surviving mutants").

Hold budget of the address unit's inputs
----------------------------------------

The hub's layout repaired ``au_valid`` and ``au_quad`` for hold as if they arrived 50 ps before
its edge, because the top launches them from its own mean clock arrival, about 50 ps before the
hub's registers at FF, and relies on the hub for that time (design review, row G7). That budget
stood in the hub's layout settings of the grade alone, so the hub's sign-off and its standalone
hand-off constraints kept a minimum input delay of 0 and never judged it. The hub's functional
constraints of the grade now give those two ports a minimum input delay of -50 ps, and the
layout settings no longer change the constraints.

The layout had read the same budget before, so ``make layout-tl1_hub-950 views-tl1_hub-950`` and
``make layout-naartjie_tl1-950`` (8 layout threads) gave the same files: the hub's synthesized
netlist, routed DEF and netlist, abstract and three timing views are byte-identical, and so is
the top's netlist, which synthesis also built again because the checkout is newer than the
build. The top's global placement ran again, because the hub's views had been written anew, and
gave the same database, so every later stage of the top found its inputs unchanged. Only the GDS
files differ, in the time stamps that they carry. The sign-off command then ran on each level in
an output folder of its own, without ``--record``, and both ended ``SIGNOFF PASS`` (29 and 30
passed) with the release figures. The hub's run now judges the budget, and its worst path from
these inputs at FF reads:

::

    slack  min  hold  0.009528  u_input.u_head.q[64]$_DFF_P_/D  au_quad[64]

.. list-table:: Sign-off in functional mode before and after the change
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Budget in the constraints
   * - Hub setup at SS (ps)
     - +70.2
     - +70.2
   * - Hub hold at FF (ps)
     - +7.5
     - +7.5
   * - Hub hold from ``au_valid`` and ``au_quad`` at FF (ps)
     - +59.5, at a minimum delay of 0
     - +9.5, at -50 ps
   * - Top setup at SS (ps)
     - +14.4
     - +14.4
   * - Top hold at FF (ps)
     - +3.4
     - +3.4
   * - Top hold from ``au_quad`` into the hub at FF (ps)
     - +30.6
     - +30.6
   * - Hub ``synth/synth.v``, first 16 hex digits of SHA-256
     - dc5f361db74a3ac3
     - dc5f361db74a3ac3
   * - Hub ``layout/final.def``
     - 6031056f45f8475d
     - 6031056f45f8475d
   * - Top ``layout/final.def``
     - bc3b8ce558c1c487
     - bc3b8ce558c1c487

The paths from the address unit are the same before and after, and a minimum input delay moves
their hold slack by exactly its change, so the figure before is the one after plus 50 ps. The
release run's report names each endpoint's worst path only, and there the lowest from these
inputs was +59.7 ps at ``au_quad[125]``. The top's worst hold at FF remains ``scan_in[2]`` into
the hub's scan input.

Flat timing of the grade passed with the figures of the clean run (setup +8.4 ps, hold +7.4 ps at
FF and +25.0 ps at SS, port skew 22.2 ps at SS), and the pin check of every level against the
final revision passed with 0 differences. The hand-off of the grade's hub and top was written
again: the hub's three functional constraint files now carry the -50 ps, every other view and
constraint file of both levels is unchanged apart from the GDS time stamps, and
``check_handoff_sdc`` passed its 12 cases of the grade. The early check of the hub's netlist,
which CI runs, passed its sdc check (20 of 20). ``make signoff`` and ``make release`` were not
run again, and the hand-off and its comparison of base, final and eco1 were not run, since none
of their inputs changed.
