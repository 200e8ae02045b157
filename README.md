# Naartjie-TL1

Naartjie-TL1 is the texture L1 cache of one GPU texture processor, built in ASAP7 at 850 MHz.
It takes one quad a cycle from the address unit, looks up as many as four 128-byte lines in
four set-interleaved banks of 16 KB, fetches misses from the L2 over a credit link, and
returns 512 bits per quad to the filter in order. The top level holds one hub partition and
four copies of one bank partition, with 34 SRAMs. It ships in these revisions, all in the same
outlines and pin positions:

| Revision | What it is |
|---|---|
| `base` | whole-line fill |
| `final` | sectored fill |
| `eco1` | the final revision with `CTRL.FREEZE`, made in metal on the final top's spare cells |
| `950` | the final revision at 950 MHz |
| `lp` | the low-power stepping: the final revision with every SRAM clock gated on its access and eco1's freeze in the RTL |

![The routed top level of the low-power stepping lp](doc/images/naartjie_tl1-lp-routed.png)

The picture shows lp's routed top level: the hub in the middle, banks 0 and 1 west of it and
banks 2 and 3 east of it, the top's own cells in the west, north and south strips, and the L2
link crossing the west street, with its repeater bay as the grey box in the middle of the
street. It was drawn by the layout's picture script (`make picture-naartjie_tl1-lp`) from a routed DEF
equal to the clean run's below;
`doc/images/` holds the routed bank, hub and top of every revision.

**Release 1.4** is commit dcad2f9. It adds the low-power stepping lp (specification, section
Low-power stepping lp) and closes the findings of the reviews of releases 1.2 and 1.3. Its RTL,
constraints and layout scripts are those of commit f4eed73, at which the clean run below was
made; the release commit changes only the idle power run's make rule (see Status), and the
commits after it add records, documents, pictures and lp's figures in the integration notes'
collection script.

**Sign-off:** one unattended `make signoff` of a clean checkout at commit f4eed73, with an empty
build folder, three runs side by side, took 8,690 s (2 h 25 min) on this machine (run record "Low-power
stepping lp", section Clean run). It gave `SIGNOFF PASS` at `tl1_bank`, `tl1_hub` and
`naartjie_tl1` in base, final, 950 and lp, twelve levels, and `SIGNOFF OPEN` for the metal revision `naartjie_tl1-eco1`, whose frozen table now holds M1 (see Status). The synthesized netlists
and routed DEFs of every released level are byte for byte those of release 1.3, and the grade's
hub too, whose constraints now carry the address unit's hold budget. Every own check passed: those of each
revision, the four pin checks (final against base, eco1, 950 and lp against final), eco1's mask
comparison, the hand-off with its constraints comparison, each top's drop split by layer and
each own check's failing case. The idle power steps did not start in that run, by a rule fault
that the release commit fixes, and passed on the same build afterwards. `make signoff` therefore
ended with exit status 2 and four steps listed as failed: eco1's sign-off and the three idle
power steps.
`make release` then ran the sign-off command with `--release` on every level, against the
recorded figures, on the same build at the release commit (5,964 s, three side by side):
`SIGNOFF PASS` at the twelve levels of base, final, 950 and lp, and `SIGNOFF FAIL` at eco1, on
its frozen table's M1 alone, since a release run allows nothing pending.

**What lp changed and saved.** Each SRAM wrapper puts a clock gate of the project's kind in
front of its macro's clock pin, enabled in the cycles that read or write that macro and held
open by `scan_en`; each port of the window's register files has its own. `CONFIG` reads
stepping 1 and metal revision 0. lp's bank is the final bank's netlist with its eight gates put
in, since a synthesis of it came out 14.4 µm² over the 56% that the outline holds, and its
partitions have a clock step of their own that hangs each gate where its SRAM was hung and
drives the SRAM's pin through a buffer. On the workload at TT, sign-off's power falls by 18.4%
in the bank (64.6 to 52.7 mW), 17.2% in the hub (25.0 to 20.7 mW) and 18.2% at the top with its
partitions (287.1 to 235.0 mW), against a target of 8%. Idle, with clocks running and no
traffic, the top with its partitions falls from 263.0 to 180.1 mW in the project's own run of
the same analysis. The saving is the SRAM views' estimate: they charge clock energy on every edge
whatever `ce_in` is, so an SRAM that gates its clock inside would save less.

Earlier releases: 1.3 (c2f82ec) added the 950 MHz grade, 1.2 (4ba898e) spare cells and eco1,
1.1 (7bd481a) signed off base and final, and 1.0 was 50769e1's RTL, constraints and scripts.

## Targets and results

Figures come from the clean `make signoff` at commit f4eed73 (`runs/signoff.csv`). Slack is at
SS for setup and FF for hold, with 5% derates, 35 ps of setup and 8 ps of hold uncertainty, on
extracted wires with propagated clocks. eco1 is the top alone, on the final partitions. The
grade's clocks and port budgets are its own (1,052.6 ps, budgets at the same share of the
period). Power counts each partition at its own run's total, with the specification's fixed
figure per SRAM (166 mW at the top).

| Target | Limit | Base revision | Final revision | eco1 (top) | 950 MHz grade | lp |
|---|---|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, with OCV | 850 MHz (1,176 ps) | setup slack: bank +119.4 ps, hub +82.8 ps, top +7.8 ps | bank +102.8 ps, hub +82.8 ps, top +13.1 ps | top +9.7 ps | 950 MHz (1,052.6 ps): bank +46.5 ps, hub +70.2 ps, top +14.4 ps | bank +140.6 ps, hub +101.1 ps, top +57.5 ps |
| Hold at FF (worst of both modes) | met | bank +8.8 ps, hub +7.6 ps, top +12.3 ps | bank +8.7 ps, hub +7.6 ps, top +13.4 ps | top +10.6 ps | bank +9.7 ps, hub +7.5 ps, top +3.4 ps | bank +10.6 ps, hub +8.8 ps, top +5.7 ps |
| AXI4-Lite clock, scan shift clock | 425 MHz, 100 MHz | met at every level | met at every level | met | 475 MHz, 100 MHz: met at every level | met at every level |
| Flat timing across the hierarchy (own check) | slack met, port registers within 58.8 ps of the mean, no slew or capacitance over its limit | passes: setup +4.7 ps, hold +7.4 ps (FF) and +24.1 ps (SS), port skew 31.0 ps (SS), no pin over a limit | passes: setup +13.8 ps, hold +7.4 ps (FF) and +30.8 ps (SS), port skew 34.3 ps (SS), no pin over a limit | passes: setup +12.0 ps, hold +7.4 ps (FF) and +30.8 ps (SS), port skew 33.8 ps (SS), no pin over a limit | passes: setup +8.4 ps, hold +7.4 ps (FF) and +25.0 ps (SS), port skew 22.2 ps (SS, bound 52.6 ps), no pin over a limit | passes: setup +52.7 ps, hold +8.3 ps (FF) and +24.3 ps (SS), port skew 33.9 ps (SS), no pin over a limit |
| Hit latency, port to port | at most 14 cycles | 10 cycles | 10 cycles | 10 cycles | 10 cycles | 10 cycles |
| Hit quads in distinct banks | 1,000 per 1,000 cycles (54 GB/s) | 1,000 | 1,000 | 1,000 | 1,000 (60.8 GB/s) | 1,000 |
| Cells, SRAMs | planned 79,706 synthesized (final 86,627), each level within 0.5%, from a first estimate of about 114,000 placed, and 34 SRAMs | 79,706 synthesized, 129,918 placed with spares, 34 SRAMs | 86,627 synthesized, 135,869 placed with spares, 34 SRAMs | top 13,681 placed, as in final | bank as final, hub 15,185 and top 4,248 synthesized; 136,191 placed with spares, 34 SRAMs | 86,629 synthesized (bank 16,815, hub 15,177, top 4,192), 134,578 placed with spares, 34 SRAMs |
| Partition utilization after scan, spares counted | 52% base, at most 56% final | bank 52.40%, hub 52.75% | bank 55.90%, hub 52.75% | − | bank 55.90%, hub 52.69% | bank 55.94%, hub 52.73% |
| Spare cells | about 1% of the cell area | bank 276 (0.7%), hub 598 (1.2%), top 366 (2.1%) | the same | top 26 used, 340 left | bank 276, hub 575, top 366 | bank 276, hub 598, top 366, none used |
| SLVT cells | at most 28% | routed 0.3% to 5.6%, spares aside | routed 0.3% to 5.6%, spares aside | top 5.6% | routed 0.2% to 7.6%, spares aside | routed 0.3% to 8.2%, spares aside |
| Static IR drop per rail | top 2%, each partition 1% | bank 0.74%, hub 0.70%, top 1.94% (worse rail) | bank 0.74%, hub 0.71%, top 1.95% (worse rail) | top 1.95% | bank 0.83%, hub 0.61%, top 1.93% (VSS, worse rail), at 950/850 of the SRAM power | bank 0.56%, hub 0.67%, top 1.59% (worse rail) |
| Power at the workload, TT | lp: at least 8% below final at the bank and the top | bank 64.2 mW, hub 24.5 mW, top 284.9 mW with the partitions | bank 64.6 mW, hub 25.0 mW, top 287.1 mW with the partitions | top 287.1 mW | bank 72.0 mW, hub 28.4 mW, top 320.2 mW with the partitions | bank 52.7 mW (−18.4%), hub 20.7 mW (−17.2%), top 235.0 mW with the partitions (−18.2%) |
| Idle power, TT (own run) | − | − | bank 61.4 mW, hub 16.2 mW, top 263.0 mW with the partitions | − | − | bank 43.0 mW, hub 7.0 mW, top 180.1 mW with the partitions |
| Clocks at every level | the sign-off command's clocks check | passed; top port skew 22.0 ps at SS, clock slew 22.7 ps | passed; top port skew 32.4 ps at SS, clock slew 19.3 ps | passed; port skew 31.6 ps | passed | passed; top port skew 30.0 ps at SS, clock slew 22.3 ps; SRAM pins 40 to 91 ps (bank) and 79 to 80 ps (hub) after the registers' mean |
| Slew, capacitance, fanout | the sign-off command's electrical check | passed | passed | passed | passed | passed |
| Scan chain length | at most 1,500 flip-flops | bank 1,263, hub 1,122, top 292; all 26 chains flushed | bank 1,287, hub 1,122, top 292; all 26 chains flushed | top 292 in each chain, with the FREEZE register; all 26 chains flushed | bank 1,287, hub 1,122, top 292; all 26 chains flushed | bank 1,287, hub 1,122, top 292; all 26 chains flushed |
| Router and DRC markers | none | none at any level, on the DRC deck's samples | none at any level, on the same samples | none | none at any level, on the deck's samples | none at any level, on the deck's samples |
| Pin positions | identical | identical, base against final, at every level (routed DEF and LEF) |  | identical to the final top (1,220 pins) | identical to the final revision at every level, supply pins included (routed DEF and LEF) | identical to the final revision at every level, supply pins included (routed DEF and LEF) |
| Masks of eco1 against the final top | only the change's layers |  |  | M2 to M7 and V1 to V6 differ; M1, M8, M9, V7 to V9 and all base layers equal |  |  |
| Sign-off at every level | SIGNOFF PASS | bank PASS, hub PASS, top PASS | bank PASS, hub PASS, top PASS | OPEN: frozen `layer/M1` (129 via changes at cells' M1 pins), every other check passed | bank PASS, hub PASS, top PASS | bank PASS, hub PASS, top PASS |

The planned cell counts were corrected to the synthesized counts of each level and revision,
with every unit at full size and the miss-queue depth at its largest accepted value (32).
`make check-cells` holds each netlist within 0.5% of them, spares aside. The first estimate,
about 114,000, counts placed cells, which include the clock trees and the buffers that the
layout adds. The specification's section Levels and revisions gives both per level.

## RTL freeze

The RTL is frozen at commit c414712, the last change of `rtl/`. Later RTL changes need a reason
from a report, a review or a failing test, and are made as revisions of their own: eco1's and
lp's as patches that make applies to copies (`eco/eco1`, `stepping/lp`), the grade's as a file
of its own (`rtl/grade_950/`). The outlines at the freeze, in `flow/plan.tcl` and the
specification's section RTL freeze:

| Level | Die (µm) | Core (µm) | Utilization base / final |
|---|---|---|---|
| `tl1_bank` | 121.284 x 99.528 | 119.124 x 97.368 | 51.97% / 55.47% |
| `tl1_hub` | 34.884 x 209.016 | 32.724 x 206.856 | 51.92% / 51.92% |
| `naartjie_tl1` | 305.478 x 228.960 (69,942 µm²) | 305.478 x 226.800 | − |

Utilization here is the floorplan check's reading of the synthesized netlist with every
flip-flop taken as its scan twin, in the clean run at 7bd481a, without spares; the targets table
gives it with spares.

## Build, test, sign off and hand off

```
make check
```

`make check` is the test command and what CI runs (`.ci/run` installs the packages first), three
steps side by side: the testbench, its line and branch coverage and its mutants in base and
final through the sign-off command, the patched bench of eco1 on eco1, base and final, the
benches with coverage and mutants of the 950 MHz grade and of lp, synthesis and equivalence of
the bank, the bank placed and held to its floorplan and scan targets, its placed netlist proved
equal to the RTL, every level's constraints judged early in every revision, and the own checks
on their failing inputs. CI leaves out every other layout, every other sign-off check, the
partitions' own benches, equivalence beyond the bank, every check of a routed layout, the
hand-off, the split drop, the idle power runs, lp's gated SRAM bench and most own failing cases,
all of which `make signoff` runs, and `make model`.

`make signoff` rebuilds every level of every revision from the RTL to GDS, eco1 from the final
top's routed layout, and runs the sign-off command on each level with its row in
`runs/signoff.csv`, three runs side by side (partitions first, then the tops, eco1 after the
final top), each on a third of the cores, with 8 layout threads, so that the released netlists
and DEFs stay byte for byte the same. Three runs side by side are estimated at about 35 GB from single runs' peaks (a top's 10 to 14 GB, a partition's 12 GB). For each revision it then
runs the project's own checks on the routed layouts: the four-state run, the scan shift through
every chain, the floorplan and utilization check with spares, the SLVT share, flat timing across
the hierarchy at SS and FF in both modes, the pin check against the revision whose pins it keeps
(final against base, eco1, 950 and lp against final, supply pins included), for eco1 the
comparison of its masks with the final top's, and for lp the bench of its gated SRAM wrappers.
It also writes every revision's hand-off views with the comparison of their standalone
constraints, splits each top's static drop by layer (`build/ir_split/`), runs the idle power of
final and lp at every level (`build/checks/power/`), and runs each own check's failing case. A
sign-off run counts as passed only with `SIGNOFF PASS`; each step that did not pass is listed in
`build/signoff.failed`, and make fails at the end if any is. `make release` runs the sign-off
command with `--release` on every level of every revision and on eco1, against the recorded
figures, three side by side.

`make handoff` gathers the hand-off views of every revision into `build/handoff/`: GDS, LEF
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
runs are listed in `tools/README.rst`. KLayout streams the GDS, OpenSTA runs the flat timing
and the idle power analysis, and the protocol models need the Debian package `rumur`.

## Status

Figures and verdicts come from the clean `make signoff` at commit f4eed73 and, where named, from
runs on its build at the release commit.

Closed:

- port contract, specification, protocol models, design review table and integration notes,
  with the sections and review rows of eco1 (E1 to E10), the grade (G1 to G9) and lp (LP1 to LP3)
- RTL of every level at full size, frozen at commit c414712, with the revisions' changes as
  patches or files of their own; the testbench passes every run with 100% line and branch
  coverage and the mutant bars met, in base, final and the grade on the locked testbench, and in
  eco1 and lp on eco1's bench (lp: twelve runs, 30 of 30 mutants); cell counts held to the plan
  by `make check-cells`
- the low-power stepping lp at every level: `SIGNOFF PASS` at `tl1_bank-lp`, `tl1_hub-lp` and
  `naartjie_tl1-lp` at the final revision's limits, every own check, the pin check against final
  with 0 differences, supply pins included, its hand-off views, the bench of its gated SRAM
  wrappers (one clock edge at a macro in each cycle that uses it and none otherwise), reads after
  idle spells at the bank's and the hub's ports, and its power 18.4% below the final revision's
  at the bank and 18.2% at the top with its partitions
- sign-off of base, final and the 950 MHz grade: `SIGNOFF PASS` at every level from the clean
  run, with their netlists and DEFs byte for byte those of release 1.3
- review findings of releases 1.2 and 1.3: eco1's frozen table holds M1 and names only the
  renamed spare (a, b; the verdict that follows is open below); the README and integration notes
  say what eco1's mask comparison shows (c); the own reports count a spare with a load on its
  output as used, so eco1 reads 26 used and 340 left (d); the integration notes' tables come from
  a clean run and name it (e, with lp's columns); the grade's hub carries the address
  unit's hold budget of −50 ps in its constraints, judged by its own sign-off at +9.5 ps, with
  the same layout as release 1.3 (f)
- own checks of every revision: flat timing, four-state run (lp's gate latches start unknown),
  scan shift through every chain of the routed netlists, floorplan and utilization with spares,
  SLVT share, pin checks, hand-off views with standalone constraints equal to the project's,
  each top's static drop split by layer, and each own check's failing case
- CI green on a clean clone with an empty HOME at commit c5a4197 (973 s, with `make release` running
  beside it), now with lp's bench, coverage and mutants and its early checks

Open:

- eco1 is not signed off: with M1 held in its `[frozen]` table, as its mask comparison warrants,
  the frozen check reads 129 changes on M1, every one an M1 to M2 via that the change's routing
  added at or took from a cell's M1 pin. The M1 mask is unchanged, but the check counts the vias'
  M1 shapes, and no spare can be connected without such a via, since every cell pin is on M1.
  The sign-off run ends `SIGNOFF OPEN` with this one item, listed in `tb/pending` (run record
  "Spare cells and the metal-only change eco1"); every other check of eco1 passes, and its own
  mask comparison holds M1
- `make release` at the release commit passed at twelve of the thirteen levels; eco1's release run
  fails on the same frozen M1 item
- the clean run's idle power steps did not start, because their make rule named the routed
  netlists by full path and make found no rule for them; the rule was fixed at dcad2f9 and the
  idle power of final and lp was then run on the clean run's build
- lp's top keeps +5.7 ps of hold at FF against the final top's +13.4 ps, and the grade's top
  +3.4 ps, the thinnest margins of any level
- the integration notes' steps from the hand-off view to sign-off still come from the clean run
  at 7bd481a, since no output of `make signoff` gives them, and their DRC sample and eco1 mask
  rows from the clean run at 4ba898e
- surviving mutants that no port shows: bank 3 and 12 and hub 12 in the partitions, in every
  revision, and the top's 13 in base, final and the grade; each is argued, not proved, and the release bars
  count the design's own bench alone (bank base 90.0%)
- the flow's final report reads the hand-fitted port paths from a reference register picked with
  SS and FF loaded together, and sign-off picks one at each corner, so the two differ (the flow's
  final stage reads −16.4 ps in the final top, −22.7 ps in lp's top and −34.5 ps in the grade's
  top on those paths, where sign-off passes all three); sign-off's decides
- the layout's own spare report still counts spares by name, so eco1's layout log reads 365
  spares where the floorplan check reads 340 left
