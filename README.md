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
street. It was drawn by the layout's picture script (`make picture-naartjie_tl1-lp`) from the
routed DEF of the clean run below;
`doc/images/` holds the routed bank, hub and top of every revision.

**Current state.** Since release 1.4 (commit dcad2f9) the partitions' constraints take every
input as arriving 0.6 period after the edge, so that each side of a boundary keeps to 40% of the
period, and give the inputs that the top drives from its own ports a hold budget in every
revision: −50 ps on `scan_in` of every partition and the hub's `au_valid`, `au_quad` and
`flt_ready`, and −70 ps on every partition's `rst_n`. The top's layout pads its inputs' paths into registers
in shift mode for the earlier reference that the flat timing counts from. The RTL's assertions
are off in shift mode and until the next core reset. The layout scripts were changed where the
new layouts showed faults (design review, rows F1 to F10), and every level of every revision was
laid out and signed off again. No release has been made
of this state, and `make release` was not run on it.

**Sign-off:** one unattended `make signoff` of a clean checkout at commit 401cbe7, with an empty
build folder, three runs side by side, started at 23:03:56 UTC on this machine and ended at
02:57:50 UTC, after 14,034 s, with exit status 2 (run record "Partition budgets and checks in
shift mode", section Clean run at 401cbe7). It gave `SIGNOFF PASS` at all twelve levels of base,
final, 950 and lp, and `SIGNOFF OPEN` at eco1's top on its frozen `layer/M1` alone, the one step
that it lists as failed; every own check and failing case, hand-off view, split drop and idle
power run passed. The synthesized netlists of every level are those of the clean run at d086f62;
every routed DEF is new.

**What lp changed and saved.** Each SRAM wrapper puts a clock gate of the project's kind in
front of its macro's clock pin, enabled in the cycles that read or write that macro and held
open by `scan_en`; each port of the window's register files has its own. `CONFIG` reads
stepping 1 and metal revision 0. lp's bank is the final bank's netlist with its eight gates put
in, since a synthesis of it came out 14.4 µm² over the 56% that the outline holds, and its
partitions have a clock step of their own that hangs each gate where its SRAM was hung and
drives the SRAM's pin through a buffer. On the workload at TT, sign-off's power in the clean
run at 401cbe7 falls by 18.2% in the bank (64.6 to 52.8 mW) and 18.6% in the hub (25.5 to
20.8 mW), against a target of 8%, and lp's top with its partitions reads 235.3 mW, 18.0% below
the final top's 287.2 mW. In release
1.4's clean run the top with its partitions fell by 18.2% (287.1 to 235.0 mW), and idle, with
clocks running and no traffic, from 263.0 to 180.1 mW in the project's own run of the same
analysis; in the clean run at 401cbe7 the idle bank falls from 61.5 to 43.1 mW, the idle hub
from 16.2 to 6.9 mW and the idle top with its partitions from 263.1 to 180.4 mW. The saving is the SRAM views' estimate: they charge clock energy on every edge
whatever `ce_in` is, so an SRAM that gates its clock inside would save less.

Earlier releases: 1.4 (dcad2f9) added lp, 1.3 (c2f82ec) added the 950 MHz grade, 1.2 (4ba898e) spare cells and eco1,
1.1 (7bd481a) signed off base and final, and 1.0 was 50769e1's RTL, constraints and scripts.

## Targets and results

Figures come from the clean `make signoff` at commit 401cbe7 (`runs/signoff.csv`, written by its
sign-off runs). Slack is at SS for setup and FF for hold, with 5% derates,
35 ps of setup and 8 ps of hold uncertainty, on extracted wires with propagated clocks. eco1 is
the top alone, on the final partitions. The grade's clocks and port budgets are its own
(1,052.6 ps, budgets at the same share of the period). Power counts each partition at its own
run's total, with the specification's fixed figure per SRAM (166 mW at the top).

| Target | Limit | Base revision | Final revision | eco1 (top) | 950 MHz grade | lp |
|---|---|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, with OCV | 850 MHz (1,176 ps) | setup slack: bank +65.3 ps, hub +59.9 ps, top +44.0 ps | bank +52.6 ps, hub +59.9 ps, top +18.0 ps | top +13.5 ps | 950 MHz (1,052.6 ps): bank +17.8 ps, hub +41.0 ps, top +20.7 ps | bank +38.8 ps, hub +28.0 ps, top +29.3 ps |
| Hold at FF (worst of both modes) | met | bank +11.7 ps, hub +5.0 ps, top +10.5 ps | bank +7.9 ps, hub +5.0 ps, top +8.5 ps | top +8.6 ps | bank +8.5 ps, hub +6.9 ps, top +8.6 ps | bank +8.1 ps, hub +7.9 ps, top +9.5 ps |
| Partition input budget, hold budget of inputs from the top's ports | inputs at 0.6 period; the top's launch at most 50 ps before the partition's reference register at FF, `rst_n`'s at most 70 ps | inputs at 0.6 period; offset at most 44.2 ps (`rst_n` into bank 2), hold there +191.8 ps; the other inputs at most 33.3 ps | inputs at 0.6 period; offset at most 48.8 ps (`rst_n` into the hub), hold there +146.0 ps; the other inputs at most 34.6 ps | offset at most 48.8 ps (`rst_n` into the hub), hold there +146.1 ps; the other inputs at most 34.9 ps | inputs at 0.6 period; offset at most 43.6 ps (`rst_n` into the hub), hold there +146.1 ps; the other inputs at most 30.8 ps | inputs at 0.6 period; offset at most 40.8 ps (`rst_n` into the hub), hold there +140.5 ps; the other inputs at most 32.8 ps |
| AXI4-Lite clock, scan shift clock | 425 MHz, 100 MHz | met at every level | met at every level | met | 475 MHz, 100 MHz: met at every level | met at every level |
| Flat timing across the hierarchy (own check) | slack met, port registers within 58.8 ps of the mean, no slew or capacitance over its limit, offsets within the partitions' hold budgets | passes: setup +30.3 ps, hold +5.1 ps (FF) and +28.4 ps (SS), port skew 24.6 ps (SS), no pin over a limit | passes: setup +11.4 ps, hold +5.1 ps (FF) and +31.9 ps (SS), port skew 33.3 ps (SS), no pin over a limit | passes: setup +7.9 ps, hold +5.1 ps (FF) and +31.4 ps (SS), port skew 34.0 ps (SS), no pin over a limit | passes: setup +20.2 ps, hold +7.2 ps (FF) and +24.0 ps (SS), port skew 16.0 ps (SS, bound 52.6 ps), no pin over a limit | passes: setup +23.0 ps, hold +9.3 ps (FF) and +24.3 ps (SS), port skew 29.5 ps (SS), no pin over a limit |
| Hit latency, port to port | at most 14 cycles | 10 cycles | 10 cycles | 10 cycles | 10 cycles | 10 cycles |
| Hit quads in distinct banks | 1,000 per 1,000 cycles (54 GB/s) | 1,000 | 1,000 | 1,000 | 1,000 (60.8 GB/s) | 1,000 |
| Synthesized cells, SRAMs | a first estimate of about 114,000 placed cells, and 34 SRAMs | bank 15,076, hub 15,191, top 4,229; 34 SRAMs | bank 16,710, hub 15,191, top 4,226; 34 SRAMs | top as in final | bank 16,710, hub 15,170, top 4,248; 34 SRAMs | bank 16,718, hub 15,194, top 4,192; 34 SRAMs |
| Partition utilization after scan, spares counted | 52% base, at most 56% final | bank 52.40%, hub 52.71% | bank 55.89%, hub 52.71% | − | bank 55.89%, hub 52.74% | bank 55.93%, hub 52.75% |
| Spare cells | about 1% of the cell area | bank 276 (0.7%), hub 598 (1.2%), top 366 (2.1%) | the same | top 26 used | bank 276, hub 575, top 366 | bank 276, hub 598, top 366, none used |
| SLVT cells, routed, spares aside | at most 28% | 0.2% to 6.7% | 0.2% to 5.3% | 0.2% to 5.3% | 1.4% to 7.3% | 0.2% to 7.5% |
| Static IR drop per rail | top 2%, each partition 1% | bank 0.74%, hub 0.65%, top 1.94% (VSS, worse rail) | bank 0.74%, hub 0.65%, top 1.95% (VSS, worse rail) | top 1.95% (VSS, worse rail) | bank 0.83%, hub 0.57%, top 1.93% (VSS, worse rail) | bank 0.56%, hub 0.58%, top 1.59% (VSS, worse rail) |
| Power at the workload, TT | lp: at least 8% below final at the bank and the top | bank 64.4 mW, hub 25.0 mW, top 285.6 mW with the partitions | bank 64.6 mW, hub 25.5 mW, top 287.2 mW with the partitions | top 287.2 mW with the partitions | bank 72.1 mW, hub 27.9 mW, top 319.9 mW with the partitions | bank 52.8 mW (−18.2%), hub 20.8 mW (−18.6%), top 235.3 mW with the partitions (−18.0%) |
| Idle power, TT (own run) | − | − | bank 61.5 mW, hub 16.2 mW, top 263.1 mW with the partitions | − | − | bank 43.1 mW, hub 6.9 mW, top 180.4 mW with the partitions |
| Clocks at every level | the sign-off command's clocks check | passed; top port skew 28.5 ps at SS, clock slew 23.2 ps | passed; top port skew 27.9 ps at SS, clock slew 24.9 ps | passed; top port skew 29.5 ps at SS, clock slew 24.9 ps | passed; top port skew 18.2 ps at SS, clock slew 22.7 ps | passed; top port skew 30.4 ps at SS, clock slew 22.2 ps |
| Slew, capacitance, fanout | the sign-off command's electrical check | passed | passed | passed | passed | passed |
| Scan chain length | at most 1,500 flip-flops | bank 1,263, hub 1,122, top 292; all 26 chains flushed | bank 1,287, hub 1,122, top 292; all 26 chains flushed | all 26 chains flushed | all 26 chains flushed | bank 1,287, hub 1,122, top 292; all 26 chains flushed |
| Router and DRC markers | none | none at any level, on the DRC deck's samples | none at any level, on the same samples | none, on the deck's samples | none at any level, on the deck's samples | none at any level, on the deck's samples |
| Pin positions | identical | identical, base against final, at every level (routed DEF and LEF) |  | identical to the final top (routed DEF) | identical to the final revision at every level (routed DEF and LEF) | identical to the final revision at every level, supply pins included (routed DEF and LEF) |
| Masks of eco1 against the final top | only the change's layers |  |  | passes: 28 frozen layers of 50 unchanged, M2 to M7 and V1 to V6 changed |  |  |
| Sign-off at every level | SIGNOFF PASS | bank PASS, hub PASS, top PASS | bank PASS, hub PASS, top PASS | OPEN: frozen `layer/M1` (111 via changes at cells' M1 pins); every other check passed | bank PASS, hub PASS, top PASS | bank PASS, hub PASS, top PASS |

The planned cell counts were corrected to the synthesized counts of each level and revision,
with every unit at full size and the miss-queue depth at its largest accepted value (32).
`make check-cells` holds each netlist within 0.5% of them, spares aside. The first estimate,
about 114,000, counts placed cells, which include the clock trees and the buffers that the
layout adds. The specification's section Levels and revisions gives both per level.

## RTL freeze

The RTL is frozen at commit c414712. The one later change of `rtl/`, at bd69370, keeps every
assertion off in shift mode and touches nothing that synthesis builds, so every netlist of the
frozen RTL is unchanged by it. Other RTL changes need a reason from a report, a review or a
failing test, and are made as revisions of their own: eco1's and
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
final top), each on a third of the cores, with 8 layout threads, so that the layouts repeat exactly. Three runs side by side are estimated at about 35 GB from single runs' peaks (a top's 10 to 14 GB, a partition's 12 GB). For each revision it then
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

Figures and verdicts come from the clean `make signoff` at commit 401cbe7 unless another run is
named.

Closed:

- port contract, specification, protocol models, design review table and integration notes,
  with the sections and review rows of eco1 (E1 to E10), the grade (G1 to G9), lp (LP1 to LP3)
  and the partition budgets and shift-mode checks (F1 to F10)
- RTL of every level at full size, with the revisions' changes as patches or files of their own;
  every assertion is off in shift mode and until the next core reset, and the bank's and hub's
  own benches hold a case (`test=shift`) that enters shift mode in mid-traffic with the partners'
  inputs free, which failed on the RTL before the change; the testbench passes every run with
  100% line and branch coverage and the mutant bars met, in base, final and the grade on the
  locked testbench, and in eco1 and lp on eco1's bench; cell counts held to the plan by
  `make check-cells`
- the partitions' constraints: every input arrives 0.6 period after the edge in every revision
  and mode; `scan_in` and the hub's `au_valid`, `au_quad` and `flt_ready` take a hold budget of
  −50 ps and `rst_n` one of −70 ps, guarded by the sign-off configuration's port entries; the flat
  timing measures the top's offset on those inputs and fails one over its budget at FF, and the
  largest offset in the clean run is 48.8 ps, `rst_n` into the final revision's hub (integration
  notes, section Partition budgets)
- the top's inputs in shift mode: the flat timing counts them from the mean of every register,
  which stands before the top's own mean at SS; the top's layout pads their paths into registers
  for a launch 30 ps earlier, and the flat timing's hold in shift mode at SS is +28.4 ps (base),
  +31.9 ps (final), +24.0 ps (950) and +24.3 ps (lp)
- sign-off: `SIGNOFF PASS` at `tl1_bank`, `tl1_hub` and `naartjie_tl1` in base, final, 950 and
  lp, twelve levels, with the partitions' own bench case for shift mode in their coverage and
  mutant runs
- own checks, every one passed in the clean run: four-state runs, scan shift through every chain
  of the routed netlists of base, final, eco1, 950 and lp, floorplan and utilization with spares
  at every level, SLVT share, flat timing of every revision and eco1 with the offsets within the
  partitions' budgets, the pin checks (final against base, eco1, 950 and lp against final, 0
  differences), eco1's masks against the final top (28 frozen layers unchanged), lp's gated SRAM
  bench, the hand-off views of every revision with their standalone constraints compared, the
  split drop of every top, idle power of final and lp, and each own check's failing case
- CI green on a clean clone with an empty HOME at commit 401cbe7 (1,996 s, run at low priority
  beside the clean `make signoff`); the later commits change the integration notes' collection
  script and documents, and CI was not run again on them

Open:

- eco1 is not signed off: its `[frozen]` table holds M1, and the frozen check reads 111 changes
  on M1 in the clean run at 401cbe7 (102 at d086f62, 129 at release 1.4), M1 to M2 vias that the
  change's routing added at or took from a cell's M1 pin. The M1 mask is unchanged, but the check
  counts the vias' M1 shapes, and no spare can be connected without such a via, since every cell
  pin is on M1. The item is listed in `tb/pending` (run record "Spare cells and the metal-only
  change eco1")
- no release has been made of this state; `make release` was not run on it, so the release bars
  and the recorded figures of `runs/signoff.csv` have not been judged together
- the integration notes' tables name the run that each comes from: the partition budgets and
  the partitions from their clock pin come from the clean run at 401cbe7, the trunk branches
  from the clean run at d086f62, and most others from release 1.4's clean run at f4eed73; they
  were not collected again from the clean run at 401cbe7, although `scripts/integration/collect.py`
  prints every one of them from its build folder. The steps from the hand-off view to sign-off
  still come from the clean run at 7bd481a, since no output of `make signoff` gives them, and
  their DRC sample and eco1 mask rows from the clean run at 4ba898e
- the partitions' own setup at SS is now bound by `rst_n` into the reset register of every bank,
  squeezed between the input budget of 0.6 period and the hold budget of 70 ps: +17.8 ps in the
  grade's bank, +38.8 ps in lp's, +52.6 ps in the final one's
- at SS the offsets of the inputs from the top's ports reach 75.8 ps, beyond the budgets, which
  are stated at FF; those paths hold at SS by +106.9 ps or more (the flat timing's summaries)
- surviving mutants that no port shows: bank 3 and 12 and hub 12 in the partitions, in every
  revision, and the top's 13 in base, final and the grade; each is argued, not proved
- the flow's final report reads the hand-fitted port paths from a reference register picked with
  SS and FF loaded together, and sign-off picks one at each corner, so the two differ; sign-off's
  decides
- the layout's own spare report still counts spares by name, so eco1's layout log reads 365
  spares where the floorplan check reads the spares left
- the window RAM wrapper's assertion did not fire in the hub's shift-mode case on the RTL before
  the change, so its new qualifier rests on the rule and not on a failing run
- CI took 1,996 s against its aim of 20 minutes, at low priority beside a `make signoff`; alone it
  took 973 s at release 1.4
