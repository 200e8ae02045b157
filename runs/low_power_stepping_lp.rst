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
