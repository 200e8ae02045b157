Partition budgets and checks in shift mode
==========================================

Three faults of every released revision were mended together, and every level was laid out
and signed off again once for them.

- The RTL's assertions fired in shift mode (design review, row F1). Each partition's
  ``checks_n`` now also holds them off while ``scan_en`` is high and until the next core reset.
- The partitions' constraints took every input as arriving 0.4 period after the edge, which let
  the receiving side use 671 ps from its pin (row F2). Every partition input now arrives 0.6
  period after the edge.
- The inputs that the top drives from its own ports with no register between had no hold budget
  in the partitions' constraints, except ``au_valid`` and ``au_quad`` in the grade's hub (row
  F3). ``scan_in`` of every partition and the hub's ``au_valid``, ``au_quad`` and ``flt_ready``
  now take a minimum input delay of -50 ps in every revision and mode, and ``rst_n`` of every
  partition one of -70 ps (row F8, section ``rst_n``'s budget and the top's inputs in shift mode).

The development runs below were made by make in one clone's build folder, with 8 layout
threads and three runs side by side, each from the commit named. A stage was made again only
where the content of its inputs had changed.

Checks in shift mode
--------------------

The bank's and the hub's own benches have a case ``test=shift``, last in ``test=all``. In each
of eight rounds it runs traffic until quads, lookups and fill beats are in flight, raises
``scan_en`` with the clock low, clocks the partition for 400 cycles with every partner input at
random, or in alternate rounds with the valids and credits at 0 and ``flt_ready`` at 1, lowers
``scan_en``, applies the reset at its minimum length and checks 60 quads by data and count. On
the RTL without the qualifier the case failed in base, final and lp:

::

    bank, random inputs:  tl1_bank_set_state.sv:316 ... fill_awaited: 'assert' failed
    bank, valids at 0:    tl1_bank_retire_queue.sv:130 ... 'assert' failed (base)
                          tl1_bank_set_state.sv:309 ... 'assert' failed (final, lp)
    hub, random inputs:   tl1_hub_credit_fifo.sv:68 ... u_link.g_buffer[0].u_buffer.no_write_to_full_entry: 'assert' failed

A qualifier of ``~scan_en`` alone was also tried, and still failed in the functional cycles
between shift mode and the reset (the bank's ``credit_overflow``, the hub's
``no_write_to_full_entry``), so each partition keeps a register that ``scan_en`` sets and the
core reset clears. The register drives only assertions, and synthesis removes it: the twelve
synthesized netlists of base, final, lp, the grade and eco1 were byte for byte the same before
and after, and equivalence passed at every level. With the qualifier the case passes in every
revision, seeds 1 to 5 for the bank, and the surviving mutants are those of before (bank 3 and
12, hub 12). The window RAM's check did not fire in the hub's case, so its new qualifier rests
on the rule and not on a failing run.

Partition input budget and hold budget
--------------------------------------

At 0.6 period, synthesis built other netlists of the final and lp banks and of every hub, since
it times the inputs. The base bank's netlist and every top's were unchanged:

.. list-table:: First 16 hex digits of the SHA-256 of ``synth/synth.v``
   :header-rows: 1

   * - Level and revision
     - Inputs at 0.4 period
     - Inputs at 0.6 period
   * - ``tl1_bank`` base
     - d783e22b3e6a42f9
     - d783e22b3e6a42f9
   * - ``tl1_bank`` final and 950
     - 03016b729c2aee07
     - aef8365ca2b5fddc
   * - ``tl1_bank`` lp
     - d4a11b18284d6fba
     - d0c7d8eb99f3ec14
   * - ``tl1_hub`` base and final
     - be3fb9abd84941f7
     - 7e16c5417a8a3687
   * - ``tl1_hub`` 950
     - dc5f361db74a3ac3
     - 84f2698632035b0f
   * - ``tl1_hub`` lp
     - 8c7ef0c3e1ae158b
     - 2ae39d6dbd87269e

The first run (commit 603b9bb) gave ``au_valid``, ``au_quad``, ``flt_ready`` and ``scan_in``
the hold budget. The flat timing of its final top, with a new measurement of how far the top's
launch stands before each partition's reference register at FF, read:

::

    run        port          partition   offset  hold slack
    func FF    au_quad       u_hub         33.6        44.9
    func FF    rst_n         u_bank0       34.0       133.7
    func FF    rst_n         u_hub         43.3        94.0
    func FF    scan_in       u_bank0       24.3       157.4
    func FF    scan_in       u_hub         33.6        72.0
    shift FF   au_quad       u_hub         38.4        40.1

``rst_n`` reaches every partition from the top's port in the same way and stood up to 43.3 ps
before the hub's reference register, so from commit 11885b0 on it takes the same budget. The
offset is the late arrival at the partition's clock pin, plus the early arrival of the
partition's reference register from that pin, less the launch. A partition whose own sign-off
holds its inputs from 50 ps before the reference register then holds them at the top wherever
the offset is under 50 ps.

Layout runs of the tops
-----------------------

The partitions met their own sign-off timing at the new budgets in every run. The tops needed
four changes of the layout scripts:

.. list-table::
   :header-rows: 1

   * - Commit
     - What failed
     - Cause and fix
   * - 11885b0
     - The final top's ECO stage: extraction stopped with "115 faults of the layout", and
       ``au_ready``'s path from ``rst_n`` read -131 ps of setup in the layout.
     - A repair that changes no cell had taken the wires off the nets that it tried, and the
       rounds ended on an unchanged cell list, so those nets stayed unrouted (row F4). The
       rounds now end only when every signal net has wires. ``rst_n``'s repair tree put the
       three fitted port gates after seventeen slew buffers (row F5), so they now take
       ``rst_n`` through a buffer of their own at its input buffer.
   * - 2583ff1
     - The grade's top stopped in detail placement: one gate found for three ports.
     - The grade's synthesis puts one inverter in front of all three gates, so the split takes
       the first cells after the input buffer, however many.
   * - f9381c3
     - Sign-off timing of the base top: slew 203.9 ps at ``rebuffer2217/A``, limit 200 ps.
     - A ``BUFx16f`` that setup repair placed drove a 220 um wire, whose far end the layout's
       own timing read at 173.8 ps (row F6). The top's repair after routing now buffers every
       wire over 150 um, and the base top's worst slew at sign-off fell to 165.7 ps.
   * - ae47ab3
     - Sign-off timing of eco1: hold -3.0 ps at FF from ``u_register_file.freeze_q`` to
       ``count_q[29]/SI`` of counter 4.
     - The freeze register and its chain's next flip-flop share a leaf side by side (row F7).
       The next flip-flop now takes the register's output after the buffer beside it. A spare
       buffer of its own was tried first and put 216.5 ps slews on the register's output,
       whose wire it lengthened.

.. list-table:: Sign-off timing of the tops, ``--only timing``, development runs (ps)
   :header-rows: 1

   * - Top
     - 603b9bb
     - f9381c3
     - ae47ab3 and aa92b74
   * - base
     - −
     - +8.5 / +8.5, slew fails
     - +38.7 / +9.0
   * - final
     - +18.8 / +7.8
     - +24.5 / +8.7
     - +22.9 / +8.3
   * - 950
     - −
     - −
     - +21.4 / +11.3
   * - lp
     - −
     - +38.0 / +9.9
     - +22.9 / +8.0
   * - eco1
     - −
     - −
     - +11.7 / +9.5

Each cell gives setup at SS and hold at FF, the worst of both modes.

The lp bank of the partitions at 0.6 period failed its clocks check in a ``make signoff`` at
8667155, which was stopped after the partitions' runs:

::

    fail slew/func/TT: 75.732 ps (at most 60), u_miss.g_entry[4].value[13]$_DFF_P_/CLK; 6 of 5159 pins over

The tree builder had placed a leaf buffer of miss entry 4's clock gate at (54.9, 94.2) um, 53 um
from the middle of its six flip-flops. lp's clock step now moves a leaf buffer that lies more
than 20 um from the middle of its sinks there before legalisation (commit d086f62). It moved
that one buffer, and the bank's clocks check passed with +96.4 ps of setup and +8.7 ps of hold.

Clean run at d086f62
--------------------

``make signoff`` of a fresh clone of commit d086f62, with an empty build folder, three sign-off
runs side by side on 5 cores each and 8 layout threads, started at 18:37:53 UTC.

When these records were written the run had not ended. It had given ``SIGNOFF PASS`` at every
partition of base, final, 950 and lp and at the base, final, 950 and lp tops:

::

    SIGNOFF PASS naartjie_tl1-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS naartjie_tl1-lp: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS naartjie_tl1-final: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS naartjie_tl1-950: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

eco1 was still in sign-off, and its frozen table's ``layer/M1`` had been read open with 102
changes (129 at release 1.4), the vias at the cells' M1 pins of the run record "Spare cells and
the metal-only change eco1"; its other checks, its own checks and hand-off, the grade's hand-off
and the split drops of the grade's and eco1's tops had not ended. Two steps had failed. The flat timing of the
final revision reads -1.0 ps of hold in shift mode at SS from ``rst_n`` to the AXI4-Lite front
end's ``awready_q``, which the top's own sign-off holds at +16.6 ps, since the flat run counts
``rst_n`` from the mean arrival of every register of ``clk``, a bank register 114.8 ps before
the front end's; it is listed in ``tb/pending``. The hand-off comparison's failing case did not
fail on its own pattern, since the comparison prints the moved delay of 705.6 + 50 ps as
755.599976; commit 8bcf440 moves it to 756 ps, and the case run by hand on the clean run's bank
failed as it must:

::

    FAIL tl1_bank-base-func-SS: setup slack 52.2999 ps against 98.2383 ps
    FAIL tl1_bank-base-func-SS: constraints as read differ in 1 lines, first: set_input_delay 756.000000 ...
    FAIL check_handoff_sdc: 1 of 1 cases

The flat timing measures the offsets of the inputs driven from the top's ports at FF within the
budget of 50 ps in base, final and the grade (largest 44.7 ps, ``rst_n`` into bank 2 of base),
and in lp at 51.7 ps on ``rst_n`` into the hub, 1.7 ps beyond it, on paths that hold at the top
by +119.3 ps. At SS the offsets reach 73.4 ps, where those paths hold by over 100 ps.

.. list-table:: Sign-off of the tops, clean run at d086f62 (ps, mW)
   :header-rows: 1

   * - Top
     - Setup, release 1.4
     - Setup
     - Hold, release 1.4
     - Hold
     - Power with the partitions
   * - base
     - +7.8
     - +38.7
     - +12.3
     - +9.0
     - 285.5
   * - final
     - +13.1
     - +22.8
     - +13.4
     - +8.3
     - 287.0
   * - 950
     - +14.4
     - +21.4
     - +3.4
     - +11.3
     - 320.1
   * - lp
     - +57.5
     - +33.2
     - +5.7
     - +10.3
     - 235.4

.. list-table:: First 16 hex digits of the SHA-256 of each level's netlist and routed DEF, clean run at d086f62
   :header-rows: 1

   * - Level and revision
     - ``synth/synth.v``
     - ``layout/final.def``
   * - ``tl1_bank`` base
     - d783e22b3e6a42f9
     - f9f760504d021b70
   * - ``tl1_bank`` final
     - aef8365ca2b5fddc
     - 4cb28858c70aefec
   * - ``tl1_bank`` 950
     - aef8365ca2b5fddc
     - b00302fba246c476
   * - ``tl1_bank`` lp
     - d0c7d8eb99f3ec14
     - 6c9ba08526f458c9
   * - ``tl1_hub`` base and final
     - 7e16c5417a8a3687
     - 13d064a23f420d8d
   * - ``tl1_hub`` 950
     - 84f2698632035b0f
     - 081e3092bd005744
   * - ``tl1_hub`` lp
     - 2ae39d6dbd87269e
     - 5a71657ac2ffe3be
   * - ``naartjie_tl1`` base
     - 06b3d61d8e2020b1
     - 9875b5842e4d81d6
   * - ``naartjie_tl1`` final
     - 92db26c32ed5b3bd
     - 331a74a01b95fcc5
   * - ``naartjie_tl1`` 950
     - 015e0a6b628d8971
     - bdfc9f156df4f8b7
   * - ``naartjie_tl1`` lp
     - fc1384588b248540
     - f7a8030f44a47d36
   * - ``naartjie_tl1`` eco1
     - 8c763c595da89691
     - 863d6c2fa12b9488

The tops' netlists are those of release 1.4, since the top's constraints did not change, and so
is the base bank's. Every routed DEF is new.

.. list-table:: Sign-off of the partitions, clean run at d086f62, before and after (ps, mW)
   :header-rows: 1

   * - Level and revision
     - Setup, release 1.4
     - Setup
     - Hold, release 1.4
     - Hold
     - Power
   * - ``tl1_bank`` base
     - +119.4
     - +101.6
     - +8.8
     - +12.6
     - 64.3
   * - ``tl1_bank`` final
     - +102.8
     - +54.7
     - +8.7
     - +8.0
     - 64.6
   * - ``tl1_bank`` 950
     - +46.5
     - +37.4
     - +9.7
     - +6.6
     - 72.1
   * - ``tl1_bank`` lp
     - +140.6
     - +96.4
     - +10.6
     - +8.7
     - 52.8
   * - ``tl1_hub`` base and final
     - +82.8
     - +65.3
     - +7.6
     - +4.9
     - 25.0 / 25.5
   * - ``tl1_hub`` 950
     - +70.2
     - +27.1
     - +7.5
     - +6.8
     - 27.9
   * - ``tl1_hub`` lp
     - +101.1
     - +48.7
     - +8.8
     - +8.9
     - 20.8

The partitions lose setup at the tighter input budget, most in the final bank (48.1 ps) and the
grade's hub (43.1 ps), and every one keeps a margin.

The run was stopped at 21:31 UTC, with eco1 still in sign-off, so its hand-off, split drops and
idle power comparison and the make's own verdict were never reached. It had also run the idle
power comparison at its start, before either idle power run, where it failed on their missing
summaries (fixed at 401cbe7).

``rst_n``'s budget and the top's inputs in shift mode
------------------------------------------------------

The clean run at d086f62 left two faults (design review, rows F8 and F9): lp's top launched
``rst_n`` 51.7 ps before the hub's reference register at FF, over the 50 ps that the hub's
constraints allow, and the flat timing of the final top read -1.0 ps of hold in shift mode at SS
from ``rst_n`` to the front end's ``awready_q``. A third fault showed on the way (row F10): the
layout's stages did not count the shift constraints among their inputs, so a change of those
alone redid no stage. The development runs below were made by make in one clone's build folder,
4 layout threads and four runs side by side, from the tree of commit d6b356f and its parents as
named.

A hold budget of 80 ps at every corner, which would also have covered the offsets at SS (up to
75.2 ps in the clean run at d086f62, on paths that hold there by over 100 ps), was tried first on
every partition input from the top's ports. The hub's layout then padded each ``au_quad`` path
into ``u_input.u_head`` with seven hold buffers, 280 ps at SS, and the final hub's own setup
slack fell from +62.6 to +2.8 ps on the layout's extraction. The budgets are therefore stated at
FF, where hold binds: 50 ps for the hub's ``au_valid``, ``au_quad``, ``flt_ready`` and every
``scan_in``, whose offsets at FF reached 35.2 ps, and 70 ps for ``rst_n``, which the top times
from ``aclk``'s registers in functional mode and whose offsets reached 51.7 ps (commit 5680a12).
The flat timing now reads both budgets from the partitions' constraints and fails an offset at
FF over its budget (commit d6b356f).

The top's constraints count its inputs from the mean arrival at the top's registers, and the flat
timing from the mean at every register. In shift mode the front end is clocked through the test
clock mux and its delay chain, so at SS the top's reference, a register file flip-flop at 626.6 ps
in the final top's sign-off, stood 22.0 ps after the flat one, a bank flip-flop at 604.6 ps; at
FF the two were 0.4 ps apart. A first try gave the shift constraints a minimum input delay of
-30 ps on every input for the layout's hold repair. The repair then padded the hand-fitted port
paths too, and on the layout's extraction ``rst_n`` to ``l2_req_valid`` read -56.8 ps of setup
on the base top. A second try kept the paths from inputs to outputs out of that view, and the
repair padded ``rst_n`` at its input buffer, on the part of its tree that the register file's
counters share: on the final top ``rst_n`` to ``count_q[15]`` of counter 0 read -25.1 ps, and
the ECO stage of the final and grade's tops did not settle in five rounds. The layout now judges the
paths from the top's inputs into registers at SS in shift mode against the launch 30 ps earlier,
and gives each that falls under the hold margin of 10 ps a ``BUFx2_ASAP7_75t_R`` at its
register's pin (commit bb5fcf6). Every top's ECO stage then settled in two rounds, with these
pads (first round, then the two further rounds):

.. list-table:: Pads of the top's inputs in shift mode and flat timing, development runs from the tree of d6b356f (ps)
   :header-rows: 1

   * - Top
     - Pads
     - Flat hold, shift SS
     - Flat hold, FF
     - Flat setup, SS
     - Largest offset at FF
   * - base
     - 16, 0, 0
     - +28.4
     - +5.1
     - +30.3
     - 44.2, ``rst_n`` into bank 2
   * - final
     - 4, 0, 0
     - +31.9
     - +5.1
     - +11.4
     - 48.8, ``rst_n`` into the hub
   * - 950
     - 1, 3, 3
     - +24.0
     - +7.2
     - +20.2
     - 43.6, ``rst_n`` into the hub
   * - lp
     - 31, 0, 0
     - +24.3
     - +9.3
     - +23.0
     - 40.8, ``rst_n`` into the hub

The flat timing passed in all four revisions, with every offset at FF within its budget; the
offsets are functional mode's, the larger. The development build's layouts were lost to a
deleted folder after these runs, so its other figures are not given; the clean run below
repeats every level.

Clean run at 401cbe7
--------------------

``make signoff`` of a fresh clone of commit 401cbe7, with an empty build folder, three sign-off
runs side by side on 5 cores each and 8 layout threads, started at 23:03:56 UTC. It ended at 02:57:50 UTC, after 14,034 s, with exit
status 2, and listed one step as failed, eco1's sign-off, which ended ``SIGNOFF OPEN`` on its
frozen ``layer/M1`` alone (the run record "Spare cells and the metal-only change eco1"; 111
changes, 102 at d086f62). Every other sign-off run gave ``SIGNOFF PASS``, and every own check,
failing case, hand-off view, split drop and idle power run passed. The verdicts, shortened to one
line for each group of levels from the run's output:

While it ran, the pictures in ``doc/images`` were drawn from its routed DEFs by
``make picture-LEVEL-REVISION`` in its folder. Drawn at 00:58, before the run had made lp's final
stage, the picture of lp's top made that stage by hand; its files were deleted at once, before
the run reached it, and the run made the stage itself at 01:02.

::

    SIGNOFF PASS tl1_bank-final, tl1_bank-base, tl1_hub-final, tl1_bank-950, tl1_hub-base, tl1_bank-lp, tl1_hub-950, tl1_hub-lp: 28 passed each
    SIGNOFF PASS naartjie_tl1-final, naartjie_tl1-base, naartjie_tl1-950, naartjie_tl1-lp: 29 passed each
    SIGNOFF OPEN naartjie_tl1-eco1 (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, faults, record
            fail layer/M1: 111 changes: _00166_ (VIA12 new at 10.287 220.095), _00748_ (VIA12 gone from 6.615 171.225), ...
    failed:
    sign-off of naartjie_tl1-eco1

The synthesized netlists of every level are byte for byte those of the clean run at d086f62, since
synthesis reads no minimum delay; every routed DEF is new.

.. list-table:: Sign-off, clean run at 401cbe7 against the clean run at d086f62, eco1 against release 1.4 (ps, mW)
   :header-rows: 1

   * - Level and revision
     - Setup at d086f62
     - Setup
     - Hold at d086f62
     - Hold
     - Power
   * - ``tl1_bank`` base
     - +101.6
     - +65.3
     - +12.6
     - +11.7
     - 64.4
   * - ``tl1_bank`` final
     - +54.7
     - +52.6
     - +8.0
     - +7.9
     - 64.6
   * - ``tl1_bank`` 950
     - +37.4
     - +17.8
     - +6.6
     - +8.5
     - 72.1
   * - ``tl1_bank`` lp
     - +96.4
     - +38.8
     - +8.7
     - +8.1
     - 52.8
   * - ``tl1_hub`` base and final
     - +65.3
     - +59.9
     - +4.9
     - +5.0
     - 25.0 / 25.5
   * - ``tl1_hub`` 950
     - +27.1
     - +41.0
     - +6.8
     - +6.9
     - 27.9
   * - ``tl1_hub`` lp
     - +48.7
     - +28.0
     - +8.9
     - +7.9
     - 20.8
   * - ``naartjie_tl1`` base
     - +38.7
     - +44.0
     - +9.0
     - +10.5
     - 285.6
   * - ``naartjie_tl1`` final
     - +22.8
     - +18.0
     - +8.3
     - +8.5
     - 287.2
   * - ``naartjie_tl1`` 950
     - +21.4
     - +20.7
     - +11.3
     - +8.6
     - 319.9
   * - ``naartjie_tl1`` lp
     - +33.2
     - +29.3
     - +10.3
     - +9.5
     - 235.3
   * - ``naartjie_tl1`` eco1
     - +9.7
     - +13.5
     - +10.6
     - +8.6
     - 287.2

The banks' worst setup at SS now runs from ``rst_n`` into the reset register, which the hold
budget of 70 ps pads within the input budget of 0.6 period: +17.8 ps in the grade's bank, the
least of any level.

.. list-table:: Flat timing, clean run at 401cbe7 (ps)
   :header-rows: 1

   * - Top
     - Setup, SS
     - Hold, FF
     - Hold in shift mode, SS
     - Port skew, SS
     - Largest offset at FF
   * - base
     - +30.3
     - +5.1
     - +28.4
     - 24.6
     - 44.2, ``rst_n`` into bank 2, hold there +191.8
   * - final
     - +11.4
     - +5.1
     - +31.9
     - 33.3
     - 48.8, ``rst_n`` into the hub, hold there +146.0
   * - 950
     - +20.2
     - +7.2
     - +24.0
     - 16.0
     - 43.6, ``rst_n`` into the hub, hold there +146.1
   * - lp
     - +23.0
     - +9.3
     - +24.3
     - 29.5
     - 40.8, ``rst_n`` into the hub, hold there +140.5
   * - eco1
     - +7.9
     - +5.1
     - +31.4
     - 34.0
     - 48.8, ``rst_n`` into the hub, hold there +146.1

The flat timing's failing case with the partitions' hold budget cut to 10 ps failed as it must,
on every input from the top's ports, ``rst_n`` into the hub at 29.2 ps among them.
