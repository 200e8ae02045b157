# Naartjie-TL1

Naartjie-TL1 is the texture L1 cache of one GPU texture processor, built in ASAP7 at 850 MHz.
It takes one quad a cycle from the address unit, looks up as many as four 128-byte lines in
four set-interleaved banks of 16 KB, fetches misses from the L2 over a credit link, and
returns 512 bits per quad to the filter in order. It ships in two revisions, `base` (whole-line
fill) and `final` (sectored fill), in the same outlines and pin positions. The top level holds
one hub partition and four copies of one bank partition, with 34 SRAMs.

![The routed top level of the final revision](doc/images/naartjie_tl1-final-routed.png)

The picture shows the final revision's routed top level: the hub in the middle, banks 0 and 1
west of it and banks 2 and 3 east of it, the top's own cells in the west, north and south
strips, and the L2 link crossing the west street, with its repeater bay as the grey box in the
middle of the street. It was drawn by `make picture-naartjie_tl1-final` from the layout of the
clean run below; `doc/images/` holds the routed bank, hub and top of both revisions.

**Sign-off:** one unattended `make signoff` of a clean checkout at commit 7bd481a, with an
empty build folder, gave `SIGNOFF PASS` for `tl1_bank`, `tl1_hub` and `naartjie_tl1` in both
revisions, and every own check of both revisions passed, with the pin check, the hand-off and
its constraints comparison (7,789 s). `signoff/pending` is empty. Both revisions are signed
off.

**Release 1.1** is commit 7bd481a: its RTL, constraints and layout scripts are those of the
clean run, and the commits after it add records and documents and correct one comment in the
ECO stage's script. `make release` ran the
sign-off command with `--release` on every level of both revisions, against the clean run's
recorded figures: `SIGNOFF PASS` at all six (3,386 s). Both revisions are released signed off.

**Release 1.0** was commit 50769e1's RTL, constraints and layout scripts. It signed off the
base revision at every level and the final revision's partitions; the final top was open on
one slew.

## Targets and results

Figures come from the clean `make signoff` at commit 7bd481a (run record "Clock trunk of the
top and closure of the final revision", section Clean run, and `runs/signoff.csv`). Slack is at
SS for setup and FF for hold, with 5% derates, 35 ps of setup and 8 ps of hold uncertainty, on
extracted wires with propagated clocks.

| Target | Limit | Base revision | Final revision |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, with OCV | 850 MHz (1,176 ps) | setup slack: bank +109.1 ps, hub +102.1 ps, top +19.2 ps | bank +105.7 ps, hub +102.1 ps, top 0.0 ps at a scan lockup latch that borrows time (+36.7 ps on the worst flip-flop path) |
| Hold at FF (worst of both modes) | met | bank +8.3 ps, hub +6.7 ps, top +15.5 ps | bank +6.6 ps, hub +6.7 ps, top +15.4 ps |
| AXI4-Lite clock, scan shift clock | 425 MHz, 100 MHz | met at every level | met at every level |
| Flat timing across the hierarchy (own check) | slack met, port registers within 58.8 ps of the mean, no slew or capacitance over its limit | passes: setup +15.5 ps, hold +7.2 ps (FF) and +29.5 ps (SS), port skew 38.0 ps (SS), no pin over a limit | passes: setup 0.0 ps at the lockup latch that borrows time, hold +7.2 ps (FF) and +27.5 ps (SS), port skew 32.5 ps (SS), no pin over a limit |
| Hit latency, port to port | at most 14 cycles | 10 cycles | 10 cycles |
| Hit quads in distinct banks | 1,000 per 1,000 cycles (54 GB/s) | 1,000 | 1,000 |
| Cells, SRAMs | planned 79,706 synthesized (final 86,627), each level within 0.5%, from a first estimate of about 114,000 placed, and 34 SRAMs | 79,706 synthesized, 126,320 placed, 34 SRAMs | 86,627 synthesized, 131,086 placed, 34 SRAMs |
| Partition utilization after scan | 52% base, at most 56% final | bank 51.79%, hub 51.91% | bank 55.28%, hub 51.91% |
| SLVT cells | at most 28% | synthesized 2.1% to 9.3%, routed 0.2% to 5.1% | synthesized 2.2% to 9.3%, routed 0.2% to 6.1% |
| Static IR drop per rail | top 2%, each partition 1% | bank 0.74%, hub 0.54%, top 1.94% (worse rail) | bank 0.74%, hub 0.54%, top 1.95% (worse rail) |
| Power at the workload, TT | − | bank 64.2 mW, hub 24.4 mW, top 285.0 mW with the partitions | bank 64.5 mW, hub 24.9 mW, top 286.7 mW with the partitions |
| Clocks at every level | the sign-off command's clocks check | passed; top port skew 28.1 ps at SS, clock slew 24.2 ps | passed; top port skew 23.8 ps at SS, clock slew 25.1 ps |
| Slew, capacitance, fanout | the sign-off command's electrical check | passed; worst top slew 186.2 ps at `u_bank0/scan_in[3]` against 199.9 | passed; worst top slew 170.8 ps at `rebuffer2140/A` against 200 |
| Partition input load | each view's inputs under 3 fF | at most 0.98 fF (bank) and 1.30 fF (hub), scan enable 0.70 and 0.67 fF | at most 0.99 fF (bank) and 1.30 fF (hub), scan enable 0.73 and 0.67 fF |
| Channels between partitions | at most 10 µm | 8 to 10 µm | 8 to 10 µm |
| Scan chain length | at most 1,500 flip-flops | bank 1,263, hub 1,122, top 292; the shift run flushes all 26 chains of the routed netlists | bank 1,287, hub 1,122, top 292; all 26 chains flushed |
| Router and DRC markers | none | none at any level; the DRC deck ran on 36 of 130 windows (bank), 36 of 84 (hub) and 143 of 713 (top), as the command samples them | none at any level, on the same samples |
| Pin positions, base against final | identical | identical at every level, routed DEF and LEF (520 bank, 2,563 hub, 1,220 top pins) | |
| Sign-off at every level | SIGNOFF PASS | bank PASS, hub PASS, top PASS | bank PASS, hub PASS, top PASS |

The planned cell counts were corrected to the synthesized counts of each level and revision,
with every unit at full size and the miss-queue depth at its largest accepted value (32).
`make check-cells` holds each netlist within 0.5% of them. The first estimate, about 114,000,
counts placed cells, which include the clock trees and the buffers that the layout adds. The
specification's section Levels and revisions gives both per level.

## RTL freeze

The RTL is frozen at commit c414712, the last change of `rtl/` (the window entry split between
the hub's two register files). Later RTL changes need a reason from a report, a review or a
failing test. The outlines at the freeze, in `flow/plan.tcl` and the specification's section
RTL freeze:

| Level | Die (µm) | Core (µm) | Utilization base / final |
|---|---|---|---|
| `tl1_bank` | 121.284 x 99.528 | 119.124 x 97.368 | 51.79% / 55.28% |
| `tl1_hub` | 34.884 x 209.016 | 32.724 x 206.856 | 51.91% / 51.91% |
| `naartjie_tl1` | 305.478 x 228.960 (69,942 µm²) | 305.478 x 226.800 | − |

Utilization is the synthesized standard-cell area after scan over the core less the macros.

## Build, test, sign off and hand off

```
make check
```

`make check` is the test command and what CI runs (`.ci/run` installs the packages first): the
testbench, its line and branch coverage and its mutants in both revisions through the sign-off
command, synthesis and equivalence of the bank, the bank placed and held to its floorplan and
scan targets, its placed netlist proved equal to the RTL, every level's constraints judged
early, and the own checks on their failing inputs.

`make signoff` rebuilds every level of both revisions from the RTL to GDS and runs the sign-off
command on each level (partitions first) with its row in `runs/signoff.csv`. Then, for each
revision, it runs the project's own checks on the routed layouts: the four-state run, the scan
shift through every chain of the routed netlists, the floorplan and utilization check, the
SLVT share, and flat timing across the hierarchy at SS and FF in both modes. It ends with the
SLVT share of the synthesized netlists, the pin check of the final revision against the base
(routed DEF and LEF of every level), `make handoff`, the check of the standalone constraints
against the flow's, and each own check's failing case. Every step runs whatever an earlier one
gave, each failure is listed in `build/signoff.failed`, and make fails at the end if any is.
`make release` then runs the sign-off command with `--release` on every level of both
revisions, against the recorded figures.

`make handoff` gathers the hand-off views of both revisions into `build/handoff/`: GDS, LEF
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

Figures and verdicts below come from the clean `make signoff` at commit 7bd481a and the release
runs after it (run record "Clock trunk of the top and closure of the final revision").

Closed:

- port contract, specification, protocol models, design review table and integration notes
- RTL of every level in both revisions at full size, frozen at commit c414712; the testbench
  passes every run in both revisions with 100% line and branch coverage and the mutant bars
  met; cell counts held to the corrected plan by `make check-cells`
- layout of every level of both revisions to GDS from `make`, with no router marker; the ECO
  stage ends on a routing that it has judged against the limits
- sign-off of both revisions: `SIGNOFF PASS` at `tl1_bank`, `tl1_hub` and `naartjie_tl1` from
  one clean `make signoff`, with nothing pending
- the top's clock tree, built from a placed trunk with delay chains at the root, the same script
  for both revisions (top port skew 28.1 and 23.8 ps at sign-off against 58.8)
- partition inputs buffered at the pin (worst view input 1.30 fF, was 18.3 fF), which closed the
  final top's slew at `u_bank3/fill_data[226]`; the hub's L2 outputs take repeaters in the west
  street's bay
- own checks of both revisions: flat timing (now failing on any slew or capacitance over its
  limit), four-state run, scan shift through every chain of the routed netlists, floorplan and
  utilization, SLVT share; pin check of every level, final against base; hand-off views of
  both revisions with standalone constraints equal to the project's
- release runs (`make release`): `SIGNOFF PASS` at every level of both revisions
- CI green at commit 7bd481a (778 s, empty HOME)

Open:

- surviving mutants: every level meets the mutant bars in the clean run (full draw: bank 90.0%
  base and 93.3% final, hub 96.7%, top 96.7%; control draw 90% to 100%), but survivors remain
  at every level and the sign-off logs list them; none got a better test in this work. At the
  top the survivor inverts the window register file's write clock, which changes nothing at the
  ports; bench checks inside the design caught such mutants, but the sign-off command's design
  check does not allow a bench to reach inside (run record "Bench checks for the surviving
  mutants")
- the flow's final report counts the port budgets from a reference register picked with SS and
  FF loaded together, and sign-off picks one at each corner, so the two read the hand-fitted
  port paths differently (the flow reads `l2_req_valid`'s setup at −23.8 ps in the base top
  where sign-off reads +64.4 ps);
  the layout is repaired to the flow's pick, with a hold margin of 10 ps at the top, and
  sign-off's decides
- the final top's worst setup figure is 0.0 ps at a scan lockup latch that borrows time; the
  timer reports any borrowing latch so, and its next path has slack
