Low-power stepping lp
=====================

lp is the final revision with a clock gate in front of every SRAM clock pin and eco1's freeze in
the RTL (specification, Low-power stepping lp). This record gives the development runs that
closed it, on the working build with 8 layout threads and sign-off runs of their own output
folders, and the clean run, one ``make signoff`` of a fresh clone with an empty build folder.

The SRAM macros' views charge 1.345 pJ on every rising edge of their clock pin, whatever
``ce_in`` is. The saving below is therefore the views' estimate. An SRAM that already stops its
clock inside while ``ce_in`` is low would spend little on idle edges, and the gates would save
less than these figures show.

Synthesis
---------

A synthesis of lp's bank from its RTL came out 14.4 µm² larger after scan than the final bank
(3,170.1 against 3,155.7 µm²), about 56.14% against the 56% that the final revision's outline
allows, where the eight ICGx1 account for 2.1 µm². Synthesis had rebuilt logic that the gates
do not touch. lp's bank is therefore the final bank's synthesized netlist with the eight gates
put in by ``scripts/gate_sram_clocks.py``, each named as lp's wrapper names it, enabled by its
SRAM's ``ce_in`` and held open by ``scan_en``. The equivalence check proves it equal to lp's RTL,
and sign-off's rtl and equiv checks pass on it. The hub and the top are synthesized from lp's
RTL. The planned cell counts are 16,815 (bank), 15,177 (hub) and 4,192 (top).

Clock step
----------

lp's partitions run their own tree stage (``flow/cts_lp.tcl`` with ``flow/lib/clock_lp.tcl``).
Each gate is found as the driver of an SRAM clock pin, its clock pin is taken off before the
register tree is built, and it is then hung on the feed of the register leaf nearest its SRAM,
placed 5 µm beside the SRAM and made to drive the pin through a BUFx4 placed 3 µm from it. The
top has no SRAM of its own and keeps the final revision's tree stage. No input of a released
stage changed: the 90 stage stamps of base, final and the grade read the same hashes.

.. list-table:: SRAM clock pins after the registers' mean arrival, routed, SS (ps)
   :header-rows: 1

   * - Level
     - Final
     - lp
   * - ``tl1_bank``
     - 35 to 54
     - 40 to 91
   * - ``tl1_hub``
     - 64 to 66
     - 79 to 80

The gate's clock-to-output adds 30 to 38 ps, and the BUFx4 drives the pin's 25 fF with about
80 ps of slew at SS. Each gate's enable must meet the gate's setup at its clock pin, which the
stage reports for every gate. Every enable met it with room, so no enable had to be taken
earlier.

.. list-table:: Setup slack of the gate enables at SS (ps)
   :header-rows: 1

   * - Gates
     - Tree stage, estimated wires
     - Routed, sign-off's parasitics
   * - Bank, data SRAMs
     - +78.7 to +145.6
     - +176.7 to +206.5
   * - Bank, tag SRAMs
     - +450 to +487
     - +491.6 to +497.4
   * - Hub, read ports
     - +146.9, +148.8
     - +183.0, +187.3
   * - Hub, write ports
     - +408.7, +474.5
     - +422.1, +513.2

The routed figures come from a timing session of the sign-off run's database and parasitics,
not from the sign-off command. The enables' hold at FF is at least +73 ps.

Development runs
----------------

Every level was laid out once, from synthesis to GDS, and signed off with its own output folder.
Every check passed but ``record``, since ``runs/signoff.csv`` held no row of lp before a run
with ``--record``, and at the top ``levels``, which reads the partitions' runs and found them
failing on ``record``. The clean run below records lp's rows.

.. list-table:: Final revision (clean run at c2f82ec) against lp's development runs
   :header-rows: 1

   * - Figure
     - ``tl1_bank``
     - ``tl1_hub``
     - ``naartjie_tl1``
   * - Setup at SS, functional (ps)
     - +102.8 → +140.6
     - +82.8 → +101.1
     - +13.1 → +57.5
   * - Hold at FF, functional (ps)
     - +8.7 → +10.6
     - +7.6 → +8.8
     - +13.4 → +5.7
   * - Power at TT on the workload (mW)
     - 64.61 → 52.75 (−18.4%)
     - 25.03 → 20.73 (−17.2%)
     - 287.14 → 235.00 (−18.2%)
   * - Utilization with spares
     - 55.90% → 55.94%
     - 52.75% → 52.73%
     - −
   * - Placed cells
     - 23,783 → 24,197
     - 27,056 → 26,853
     - 13,681 → 10,937
   * - SLVT share, routed
     - 1.0% → 1.3%
     - 0.3% → 0.3%
     - 5.6% → 8.2%

The top's power counts its partitions. The top of lp has 2,744 fewer placed cells than the final
top, most of them BUFx2 (4,150 in lp's routed DEF against 5,893 in the final top's); the cause
was not traced. Its hold at FF is +5.7 ps against +13.4 ps, and its shift-mode hold at SS
+13.0 ps.

The idle power and the split by group are in the run record "Idle power of the final revision
and lp".

Clean run
---------

One ``make signoff`` of a fresh clone at commit f4eed73, with an empty build folder, three
sign-off runs side by side on 5 cores each and 8 layout threads, took 8,690 s on this machine
(2 h 25 min); the largest single process peaked at 9.7 GB. It ended with make's exit status 2
and four steps listed as failed:

::

    sign-off of naartjie_tl1-eco1
    idle power of final
    idle power of lp
    idle power of final against lp

The clone stood without the locked copy beside it that the sign-off command compares with, so
the lock check of the first six partition runs (base, final and lp) read not applicable; a copy
was put beside the clone while they ran, and every later run passed it.

``SIGNOFF PASS`` came at all twelve levels of base, final, 950 and lp, and every other step
passed: the own checks of every revision, the four pin checks, eco1's mask comparison with M1
held, the hand-off views with their constraints comparison (52 cases), each top's drop split by
layer, lp's gated SRAM bench and each own check's failing case. eco1's run ended ``SIGNOFF
OPEN``, with 29 checks passed and its frozen table's ``layer/M1`` open, as in the run record
"Spare cells and the metal-only change eco1". The three idle power steps did not start: their
rule named the routed netlists by full path, for which make found no rule in a build that had
not yet made them. Commit dcad2f9 names them by their place in the build folder, and
``make idle-power-final idle-power-lp idle-power-compare`` then passed on the clean run's build
in 156 s, with the figures of the run record "Idle power of the final revision and lp" to the
last digit.

The first 16 hex digits of the SHA-256 of each level's synthesized netlist and routed DEF:

.. list-table::
   :header-rows: 1

   * - Level and revision
     - ``synth/synth.v``
     - ``layout/final.def``
   * - ``tl1_bank`` base
     - d783e22b3e6a42f9
     - 6635332f5ff1db76
   * - ``tl1_hub`` base
     - be3fb9abd84941f7
     - 0f488fe5af4b29e7
   * - ``naartjie_tl1`` base
     - 06b3d61d8e2020b1
     - 447d1dc1aff70564
   * - ``tl1_bank`` final
     - 03016b729c2aee07
     - 6ebe39de9887aa02
   * - ``tl1_hub`` final
     - be3fb9abd84941f7
     - 0f488fe5af4b29e7
   * - ``naartjie_tl1`` final
     - 92db26c32ed5b3bd
     - edadab0758fa1e81
   * - ``naartjie_tl1`` eco1
     - 8c763c595da89691
     - 85989f1c87135d5c
   * - ``tl1_bank`` 950
     - 03016b729c2aee07
     - 1a1b0bdb97965cbe
   * - ``tl1_hub`` 950
     - dc5f361db74a3ac3
     - 6031056f45f8475d
   * - ``naartjie_tl1`` 950
     - 015e0a6b628d8971
     - bc3b8ce558c1c487
   * - ``tl1_bank`` lp
     - d4a11b18284d6fba
     - 230d90e8e42c734f
   * - ``tl1_hub`` lp
     - 8c7ef0c3e1ae158b
     - c108b2e737de88db
   * - ``naartjie_tl1`` lp
     - fc1384588b248540
     - 547a83c869fa7735

Every released level built byte for byte as in release 1.3, the grade's hub included, whose
constraints now carry the address unit's hold budget. lp's levels built as in the development
runs above, and their sign-off figures are those of the table there.

.. list-table:: lp in the clean run, with the final revision beside it
   :header-rows: 1

   * - Figure
     - Final
     - lp
   * - Flat timing, setup at SS (ps)
     - +13.8
     - +52.7
   * - Flat timing, hold at FF / SS (ps)
     - +7.4 / +30.8
     - +8.3 / +24.3
   * - Port skew at SS, flat (ps)
     - 34.3
     - 33.9
   * - Static drop, worse rail: bank / hub / top
     - 0.74% / 0.71% / 1.95%
     - 0.56% / 0.67% / 1.59%
   * - Clock slew at the top (ps)
     - 19.3
     - 22.3
   * - Scan chains
     - 26, bank 1,287, hub 1,122, top 292
     - 26, bank 1,287, hub 1,122, top 292
   * - Spares placed, used
     - bank 276, hub 598, top 366; none used
     - the same

Not run or not closed
---------------------

- eco1 stays ``SIGNOFF OPEN`` on its frozen table's M1 (``tb/pending``), and its release run fails on it.
- The saving rests on the SRAM views and on the specification's fixed power per SRAM, which does
  not change with the gates; no silicon or characterized SRAM model was available.
- The cause of lp's top having 1,743 fewer BUFx2 than the final top was not traced.

Release runs
------------

``make release`` ran on the clean run's build at commit dcad2f9, three runs side by side, in
5,964 s. Each level of base, final, 950 and lp ended ``SIGNOFF PASS`` with ``--release``
against the figures that the clean run recorded. eco1's top ended ``SIGNOFF FAIL``, with 30
checks passed and its frozen table's ``layer/M1`` failed, since a release run allows nothing
pending, and make listed ``release run of eco1`` as its one failure.
