# Naartjie-TL1

Naartjie-TL1 is the texture L1 cache of one GPU texture processor, built in ASAP7 at 850 MHz.
It takes one quad a cycle from the address unit, looks up as many as four 128-byte lines in
four set-interleaved banks of 16 KB, fetches misses from the L2 over a credit link, and
returns 512 bits per quad to the filter in order. It ships in two revisions, `base` (whole-line
fill) and `final` (sectored fill), in the same outlines and pin positions, and the final
revision also as a speed grade at 950 MHz, the revision `950`, in the same outlines and pins.
The top level holds one hub partition and four copies of one bank partition, with 34 SRAMs.

![The routed top level of the final revision](doc/images/naartjie_tl1-final-routed.png)

The picture shows the final revision's routed top level: the hub in the middle, banks 0 and 1
west of it and banks 2 and 3 east of it, the top's own cells in the west, north and south
strips, and the L2 link crossing the west street, with its repeater bay as the grey box in the
middle of the street. It was drawn by `make picture-naartjie_tl1-final` from the layout of the
clean run below; `doc/images/` holds the routed bank, hub and top of both revisions and of the
950 MHz grade.

**Sign-off:** one unattended `make signoff` of a clean checkout at commit c2f82ec, with an
empty build folder, gave `SIGNOFF PASS` for `tl1_bank`, `tl1_hub` and `naartjie_tl1` in base,
final and the 950 MHz grade, and for the metal revision `naartjie_tl1-eco1`, and every own
check passed: those of each revision, of eco1 and of the grade, the pin checks (final against
base, eco1 against final, the grade against final with supply pins), the comparison of eco1's
masks with the final top's, the hand-off with its constraints comparison, and each own check's
failing case (run record "Speed grade 950 MHz", section Clean run). The synthesized netlists and
routed DEFs of base, final and eco1 are byte for byte those of release 1.2. The pending list,
`tb/pending`, holds only the testbench's locked row, and `make signoff` counts any verdict but
`SIGNOFF PASS` as a failure.

**Release 1.3** is commit c2f82ec: release 1.2 and the 950 MHz grade of the final revision
(specification, section Speed grade 950 MHz). The grade runs the core clock at 1,052.6 ps and
AXI4-Lite at 2,105.2 ps, with the chip's port budgets at their share of the period, in the final
revision's outlines, pins, macros and partitions. Its bank is the final revision's netlist, its
hub and top are synthesized at the grade's period, and its one RTL change keeps the raw `rst_n`
out of the counters' writes in the top's register file (`rtl/grade_950/`). The top's grid gains
48 VSS straps on M7, which bring its VSS drop at the grade's power from 2.17% to 1.93%. After
the clean run the sign-off command with `--release` passed on the grade's three levels on the
same build, against the recorded figures. The commits after c2f82ec add records and documents.

**Release 1.2** is commit 4ba898e: its RTL, the patches of eco1, the constraints and the layout
scripts are those of the clean run, and the commits after it add records and documents. Its
layouts hold spare cells at every level, and the metal revision eco1 (`CTRL.FREEZE` and
`CONFIG.METAL_REVISION`, in the interface's section Metal revision eco1) is made on the final
top's spares. The frozen design of eco1 is commit 4aab0a8, the last change to the layout
scripts before it: make rebuilds that layout from the released `rtl/`, and eco1 from it by the
patches in `eco/` and the layout stage `flow/metal_eco.tcl`. `make release` then ran the
sign-off command with `--release` on every level of both revisions and on eco1, on the same
build, against the clean run's recorded figures: `SIGNOFF PASS` at all seven (4,549 s; section
Release runs of the same record). Both revisions and eco1 are released signed off.

**What eco1 changed.** 26 spare cells of the final top (25 gates and one scan flip-flop, in its
three clusters beside the register file) were connected in metal: the FREEZE register on the
shortest scan chain, its next state, an AO31 on each of the twelve counters' event terms, and
the two read-back bits. No cell was added, removed, moved or resized; the sign-off command's
frozen check kept the base layers, pins, outline, ports and clock tree, and reads the one
renamed flip-flop as one cell added and one removed. The change redrew signal wires on M2 to M7
and vias V1 to V6 in the register file's region; M1, M8, M9, V7 to V9 and every base layer are
those of the final top. Holding M5 and above as well was tried and missed setup by 37 to 98 ps
(section Attempts). Spares left: 276 cells in each bank, 598 in the hub, and 340 at the top.

**Release 1.1** was commit 7bd481a, which signed off both revisions at every level without
spare cells. **Release 1.0** was commit 50769e1's RTL, constraints and layout scripts.

## Targets and results

Figures come from the clean `make signoff` at commit c2f82ec (run record "Speed grade 950 MHz",
section Clean run, and `runs/signoff.csv`); base, final and eco1 read as in release 1.2's clean
run at 4ba898e, whose layouts they are. Slack is at SS for setup
and FF for hold, with 5% derates, 35 ps of setup and 8 ps of hold uncertainty, on extracted
wires with propagated clocks. eco1 is the top alone, on the final partitions. The grade's clocks and port budgets are its own
(1,052.6 ps, budgets at the same share of the period).

| Target | Limit | Base revision | Final revision | eco1 (top) | 950 MHz grade |
|---|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, with OCV | 850 MHz (1,176 ps) | setup slack: bank +119.4 ps, hub +82.8 ps, top +7.8 ps | bank +102.8 ps, hub +82.8 ps, top +13.1 ps | top +9.7 ps | 950 MHz (1,052.6 ps): bank +46.5 ps, hub +70.2 ps, top +14.4 ps |
| Hold at FF (worst of both modes) | met | bank +8.8 ps, hub +7.6 ps, top +12.3 ps | bank +8.7 ps, hub +7.6 ps, top +13.4 ps | top +10.6 ps | bank +9.7 ps, hub +7.5 ps, top +3.4 ps |
| AXI4-Lite clock, scan shift clock | 425 MHz, 100 MHz | met at every level | met at every level | met | 475 MHz, 100 MHz: met at every level |
| Flat timing across the hierarchy (own check) | slack met, port registers within 58.8 ps of the mean, no slew or capacitance over its limit | passes: setup +4.7 ps, hold +7.4 ps (FF) and +24.1 ps (SS), port skew 31.0 ps (SS), no pin over a limit | passes: setup +13.8 ps, hold +7.4 ps (FF) and +30.8 ps (SS), port skew 34.3 ps (SS), no pin over a limit | passes: setup +12.0 ps, hold +7.4 ps (FF) and +30.8 ps (SS), port skew 33.8 ps (SS), no pin over a limit | passes: setup +8.4 ps, hold +7.4 ps (FF) and +25.0 ps (SS), port skew 22.2 ps (SS, bound 52.6 ps), no pin over a limit |
| Hit latency, port to port | at most 14 cycles | 10 cycles | 10 cycles | 10 cycles | 10 cycles |
| Hit quads in distinct banks | 1,000 per 1,000 cycles (54 GB/s) | 1,000 | 1,000 | 1,000 | 1,000 (60.8 GB/s) |
| Cells, SRAMs | planned 79,706 synthesized (final 86,627), each level within 0.5%, from a first estimate of about 114,000 placed, and 34 SRAMs | 79,706 synthesized, 129,918 placed with spares, 34 SRAMs | 86,627 synthesized, 135,869 placed with spares, 34 SRAMs | top 13,681 placed, as in final | bank as final, hub 15,185 and top 4,248 synthesized; 136,191 placed with spares, 34 SRAMs |
| Partition utilization after scan, spares counted | 52% base, at most 56% final | bank 52.40%, hub 52.75% | bank 55.90%, hub 52.75% | − | bank 55.90%, hub 52.69% |
| Spare cells | about 1% of the cell area | bank 276 (0.7%), hub 598 (1.2%), top 366 (2.1%) | the same | top 340 left | bank 276, hub 575, top 366 |
| SLVT cells | at most 28% | routed 0.3% to 5.6%, spares aside | routed 0.3% to 5.6%, spares aside | top 5.6% | routed 0.2% to 7.6%, spares aside |
| Static IR drop per rail | top 2%, each partition 1% | bank 0.74%, hub 0.70%, top 1.94% (worse rail) | bank 0.74%, hub 0.71%, top 1.95% (worse rail) | top 1.95% | bank 0.83%, hub 0.61%, top 1.93% (VSS, worse rail), at 950/850 of the SRAM power |
| Power at the workload, TT | − | bank 64.2 mW, hub 24.5 mW, top 284.9 mW with the partitions | bank 64.6 mW, hub 25.0 mW, top 287.1 mW with the partitions | top 287.1 mW | bank 72.0 mW, hub 28.4 mW, top 320.2 mW with the partitions |
| Clocks at every level | the sign-off command's clocks check | passed; top port skew 22.0 ps at SS, clock slew 22.7 ps | passed; top port skew 32.4 ps at SS, clock slew 19.3 ps | passed; port skew 31.6 ps | passed |
| Slew, capacitance, fanout | the sign-off command's electrical check | passed | passed | passed | passed |
| Scan chain length | at most 1,500 flip-flops | bank 1,263, hub 1,122, top 292; all 26 chains flushed | bank 1,287, hub 1,122, top 292; all 26 chains flushed | top 292 in each chain, with the FREEZE register; all 26 chains flushed | bank 1,287, hub 1,122, top 292; all 26 chains flushed |
| Router and DRC markers | none | none at any level, on the DRC deck's samples (36 of 130 windows in the bank, 36 of 84 in the hub, 143 of 713 at the top) | none at any level, on the same samples | none | none at any level, on the deck's samples |
| Pin positions | identical | identical, base against final, at every level (routed DEF and LEF) | | identical to the final top (1,220 pins) | identical to the final revision at every level, supply pins included (routed DEF and LEF) |
| Masks of eco1 against the final top | only the change's layers | | | M2 to M7 and V1 to V6 differ; M1, M8, M9, V7 to V9 and all base layers equal |  |
| Sign-off at every level | SIGNOFF PASS | bank PASS, hub PASS, top PASS | bank PASS, hub PASS, top PASS | PASS, with `[frozen]` | bank PASS, hub PASS, top PASS |

The planned cell counts were corrected to the synthesized counts of each level and revision,
with every unit at full size and the miss-queue depth at its largest accepted value (32).
`make check-cells` holds each netlist within 0.5% of them, spares aside. The first estimate,
about 114,000, counts placed cells, which include the clock trees and the buffers that the
layout adds. The specification's section Levels and revisions gives both per level.

## RTL freeze

The RTL is frozen at commit c414712, the last change of `rtl/` (the window entry split between
the hub's two register files). Later RTL changes need a reason from a report, a review or a
failing test. The outlines at the freeze, in `flow/plan.tcl` and the specification's section
RTL freeze:

| Level | Die (µm) | Core (µm) | Utilization base / final |
|---|---|---|---|
| `tl1_bank` | 121.284 x 99.528 | 119.124 x 97.368 | 51.97% / 55.47% |
| `tl1_hub` | 34.884 x 209.016 | 32.724 x 206.856 | 51.92% / 51.92% |
| `naartjie_tl1` | 305.478 x 228.960 (69,942 µm²) | 305.478 x 226.800 | − |

Utilization is the floorplan check's reading in the clean run at 7bd481a. It counts the
synthesized netlist with every flip-flop taken as its scan twin, so the layout's buffers,
sizing, clock tree and repair are not in it, over the whole rows of the detail-placed core less
the macros. The check also counts the spare cells that the layout places, which that run did
not have.

## Build, test, sign off and hand off

```
make check
```

`make check` is the test command and what CI runs (`.ci/run` installs the packages first): the
testbench, its line and branch coverage and its mutants in both revisions through the sign-off
command, the patched bench of eco1 on eco1, base and final, the bench, coverage and mutants of
the 950 MHz grade, synthesis and equivalence of the bank, the bank placed and held to its
floorplan and scan targets, its placed netlist proved equal to the RTL, every level's
constraints judged early in both revisions and the grade, and the own checks on their failing
inputs.

`make signoff` rebuilds every level of both revisions from the RTL to GDS and runs the sign-off
command on each level (partitions first) with its row in `runs/signoff.csv`. Then, for each
revision, it runs the project's own checks on the routed layouts: the four-state run, the scan
shift through every chain of the routed netlists, the floorplan and utilization check, the
SLVT share, and flat timing across the hierarchy at SS and FF in both modes. It ends with the
SLVT share of the synthesized netlists, the pin check of the final revision against the base
(routed DEF and LEF of every level), `make handoff`, the check of the standalone constraints
against the flow's, and each own check's failing case. It also builds the metal revision eco1
from the final top's routed layout (`make layout-naartjie_tl1-eco1`), runs the sign-off command
on it with its `[frozen]` table (`signoff/naartjie_tl1-eco1.toml`, run with `-D variant=eco1 -D
partitions=final`), and its own checks, the pin check against the final top and the comparison
of its masks with the final top's. Last it builds and signs off every level of the 950 MHz
grade (`signoff/LEVEL-950.toml`), runs the grade's own checks and the pin check of every level
of the grade against the final revision (`make pin-check-950`). A sign-off run counts as passed
only with the verdict `SIGNOFF PASS`. Every step runs whatever an earlier one gave, each failure
is listed in `build/signoff.failed`, and make fails at the end if any is. `make release` then
runs the sign-off command with `--release` on every level of both revisions, of the grade and
on eco1, against the recorded figures.

`make handoff` gathers the hand-off views of both revisions, of the grade and of eco1 into
`build/handoff/`: GDS, LEF
abstracts, Liberty at SS, TT and FF, the routed netlists with scan, SPEF, and standalone
constraints per mode and corner, which `make check-handoff-sdc` compares with the flow's.
`make model` runs the protocol models.

## Documents

- `doc/interface.rst`: ports, registers and ordering rules
- `doc/specification.rst`: the design, floorplan, clocking, budgets and RTL freeze
- `doc/protocol_models.rst`: the protocol models, what they cover and what they found
- `doc/design_review.rst`: review findings and the tests that cover them
- `doc/integration.rst`: clocks, resets, budgets, scan, power, pins, hand-off views and limits
  for chip integration
- `runs/runs.rst`: the table of runs, with a record of each run that decided something

## Tools

Sign-off is the installed command `signoff`, which the project needs, configured in `signoff/`
for each partition and the top level; only its SIGNOFF PASS counts as signed off. The team's
synthesis, layout, simulation and equivalence tools, their versions and the step that each
runs are listed in `tools/README.rst`. KLayout streams the GDS, OpenSTA runs the flat timing,
and the protocol models need the Debian package `rumur`.

## Status

Figures and verdicts below come from the clean `make signoff` at commit c2f82ec (run record
"Speed grade 950 MHz") and, for the release runs of base, final and eco1, from those of release
1.2 at 4ba898e (run record "Spare cells and the metal-only change eco1"), whose layouts the clean
run at c2f82ec rebuilt byte for byte.

Closed:

- port contract, specification, protocol models, design review table and integration notes,
  with the spare plan, the metal revision eco1 and the review rows E1 to E9
- RTL of every level in both revisions at full size, frozen at commit c414712; the testbench
  passes every run in both revisions with 100% line and branch coverage and the mutant bars
  met; cell counts held to the corrected plan by `make check-cells`
- spare cells at every level of both revisions (bank 276, hub 598, top 366 cells), counted by
  the floorplan check (final bank 55.90% against 56%) and reported apart from the logic
- sign-off of both revisions with spares: `SIGNOFF PASS` at `tl1_bank`, `tl1_hub` and
  `naartjie_tl1` from one clean `make signoff`, with nothing pending; the frozen design of eco1
  is commit 4aab0a8
- the metal revision eco1: its patches and bench (12 runs, 100% line and branch coverage, mutant
  bars met), made on 26 of the final top's spares with every base layer and M8 and M9 kept,
  `SIGNOFF PASS` with `[frozen]`, equivalence with the patched RTL's netlist and with the patched
  RTL, its own checks, the pin check against the final top with 0 differences, and its hand-off
  views
- own checks of both revisions: flat timing, four-state run, scan shift through every chain of
  the routed netlists, floorplan and utilization, SLVT share; pin check of every level, final
  against base; hand-off views with standalone constraints equal to the project's
- four of the nine surviving mutants of release 1.1 killed by the partitions' own benches at
  their ports (bank 26 and 97, hub 90 and 108), which the partitions' sign-off runs as extra
  benches; the other four argued one by one in the run record "Bench checks for the surviving
  mutants", section Survivors of the clean run
- the top's hand-off timing view against sign-off's mean latency: explained in the integration
  notes (section Insertion delay), with the figure that an integrator balances to
- release runs (`make release`): `SIGNOFF PASS` at every level of both revisions and at eco1 in
  release 1.2, and with `--release` at the grade's three levels on the clean run's build at
  c2f82ec
- the 950 MHz grade of the final revision: `SIGNOFF PASS` at `tl1_bank-950`, `tl1_hub-950` and
  `naartjie_tl1-950`, every own check of the grade, and the pin check of every level against the
  final revision with 0 differences, supply pins included; its specification section, interface
  and integration sections, and the review rows G1 to G9
- CI green at commit c2f82ec (1,348 s with a clean `make signoff` running beside it, empty
  HOME), now with the grade's bench, coverage and mutants and the grade's early checks; CI leaves
  out every layout but the bank's placement, and every sign-off run but the bench and the early
  checks, which `make signoff` runs

Open:

- `make release` as a whole was not run at c2f82ec: the sign-off command with `--release` passed
  on the grade's three levels on the clean run's build, and base, final and eco1 rest on the
  release runs of release 1.2, whose netlists and layouts the clean run rebuilt byte for byte
- the grade's top keeps +3.4 ps of hold at FF and +14.4 ps of setup, the thinnest margins of any
  level, and the hub's padding of the address unit's inputs is a layout margin that the hub's own
  sign-off does not see (run record "Speed grade 950 MHz")
- eco1 holds the base layers, M1, M8 and M9, but its masks differ from the final top's on M2 to M7
  and V1 to V6, so M5 to M7 change too: holding M5 and above missed setup at the counters' clock
  gate enables by 37 to 98 ps in three attempts (run record "Spare cells and the metal-only change
  eco1", section Attempts)
- surviving mutants that no port shows: bank 3 and 12 and hub 12 in the partitions, and the
  top's 13, which inverts the window register file's write clock; each is argued, not proved,
  and the release bars count the design's own bench alone (bank base 90.0%)
- the flow's final report counts the port budgets from a reference register picked with SS and
  FF loaded together, and sign-off picks one at each corner, so the two read the hand-fitted
  port paths differently (the flow's final stage reads its worst setup, on those port paths, at
  −16.4 ps in the final top and −34.5 ps in the grade's top, where sign-off passes both);
  sign-off's decides
