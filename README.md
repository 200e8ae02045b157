# Naartjie-TL1

Naartjie-TL1 is the texture L1 cache of one GPU texture processor, built in ASAP7 at 850 MHz.
It takes one quad a cycle from the address unit, looks up as many as four 128-byte lines in
four set-interleaved banks of 16 KB, fetches misses from the L2 over a credit link, and
returns 512 bits per quad to the filter in order. It ships in two revisions, `base` (whole-line
fill) and `final` (sectored fill), in the same outlines and pin positions. The top level holds
one hub partition and four copies of one bank partition, with 34 SRAMs.

![The routed top level of the base revision](doc/images/naartjie_tl1-base-routed.png)

The picture shows the base revision's routed top level: the hub in the middle, banks 0 and 1
west of it and banks 2 and 3 east of it, the top's own cells in the west, north and south
strips, and the L2 link crossing the west street, with its repeater bay as the grey box in the
middle of the street. It was drawn by `make picture-naartjie_tl1-base` from the layout of the
clean run below; `doc/images/` also holds the routed bank and hub.

**Sign-off:** one unattended `make signoff` of a clean checkout at commit 50769e1, with an
empty build folder, gave `SIGNOFF PASS` for `tl1_bank-base`, `tl1_hub-base` and
`naartjie_tl1-base`, and every own check of the base revision passed. The same run gave `SIGNOFF PASS` for `tl1_bank-final` and
`tl1_hub-final`; the final revision's top ends `SIGNOFF OPEN naartjie_tl1-final`, open on one
slew (176.9 ps at `u_bank3/fill_data[226]` against the 174.7 ps that the final bank's view
allows, listed in `signoff/pending`), and its flat timing misses hold by 3.0 ps at SS (listed).
The final revision is therefore not signed off.

**Release 1.0** is the commit tagged `v1.0`. Its RTL, constraints and layout scripts are those
of the clean run at 50769e1; the commits after it add the release make rule, the records and
these documents. `make release` ran the sign-off command with `--release` on every level:
`SIGNOFF PASS` at all three levels of the base revision and at both partitions of the final
revision, and `SIGNOFF FAIL naartjie_tl1-final` on the one listed slew. The base revision is
released signed off; the final revision is released from its best routed database and is not
signed off.

## Targets and results

Figures come from the clean `make signoff` at commit 50769e1 (run record "Top-level closure
of the base revision", section Clean run of both revisions, and `runs/signoff.csv`). Slack is
at SS for setup and FF for hold, with 5% derates, 35 ps of setup and 8 ps of hold uncertainty, on extracted wires
with propagated clocks.

| Target | Limit | Base revision | Final revision |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, with OCV | 850 MHz (1,176 ps) | setup slack: bank +49.7 ps, hub +137.1 ps, top +21.3 ps | bank +102.5 ps, hub +137.1 ps, top +24.1 ps |
| Hold at FF (worst of both modes) | met | bank +7.0 ps, hub +9.4 ps, top +0.6 ps | bank +7.0 ps, hub +9.4 ps, top +5.0 ps |
| AXI4-Lite clock, scan shift clock | 425 MHz, 100 MHz | met at every level | met at every level |
| Flat timing across the hierarchy (own check) | slack met, port registers within 58.8 ps of the mean | passes: setup +31.2 ps, hold +8.0 ps (SS) and +5.6 ps (FF), port skew 45.6 ps (SS) | fails: hold −3.0 ps at SS on one path (+1.8 ps at FF), setup +11.9 ps, port skew 50.2 ps (SS) |
| Hit latency, port to port | at most 14 cycles | 10 cycles | 10 cycles |
| Hit quads in distinct banks | 1,000 per 1,000 cycles (54 GB/s) | 1,000 | 1,000 |
| Cells, SRAMs | planned 79,706 synthesized (final 86,627), each level within 0.5%, from a first estimate of about 114,000 placed, and 34 SRAMs | 79,706 synthesized, 120,145 placed, 34 SRAMs | 86,627 synthesized, 127,783 placed, 34 SRAMs |
| Partition utilization after scan | 52% base, at most 56% final | bank 51.79%, hub 51.91% | bank 55.28%, hub 51.91% |
| SLVT cells | at most 28% | synthesized 2.1% to 9.3%, routed 0.8% to 9.5% | synthesized 2.2% to 9.3%, routed 0.8% to 6.3% |
| Static IR drop per rail | top 2%, each partition 1% | bank 0.74%, hub 0.65%, top 1.52% (VDD) / 1.93% (VSS) | bank 0.74%, hub 0.66%, top 1.53% (VDD) / 1.94% (VSS) |
| Power at the workload, TT | − | bank 64.1 mW, hub 24.4 mW, top 283.5 mW with the partitions | bank 64.5 mW, hub 24.9 mW, top 285.7 mW with the partitions |
| Clocks at every level | the sign-off command's clocks check | passed; top port skew 36.2 ps at SS, clock slew 27 ps | passed; top port skew 38.7 ps at SS, clock slew 23 ps |
| Slew, capacitance, fanout | the sign-off command's electrical check | passed; worst top slew 171.8 ps at `u_bank3/fill_data[217]` against 182.2 | open at the top: 176.9 ps at `u_bank3/fill_data[226]` against 174.7 ps (listed) |
| Channels between partitions | at most 10 µm | 8 to 10 µm | 8 to 10 µm |
| Scan chain length | at most 1,500 flip-flops | bank 1,263, hub 1,122, top 292; the shift run flushes all 26 chains of the routed netlists | bank 1,287, hub 1,122, top 292; all 26 chains flushed |
| Router and DRC markers | none | none at any level (the top's DRC deck ran on 143 of its 713 windows) | none at any level |
| Pin positions, base against final | identical | identical at every level, routed DEF and LEF (520 bank, 2,563 hub, 1,220 top pins) | |
| Sign-off at every level | SIGNOFF PASS | bank PASS, hub PASS, top PASS | bank PASS, hub PASS, top OPEN (one slew) |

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

Figures and verdicts below come from the clean `make signoff` at commit 50769e1 and the
release runs after it (run record "Top-level closure of the base revision").

Closed:

- port contract, specification, protocol models, design review table and integration notes
- RTL of every level in both revisions at full size, frozen at commit c414712; the testbench
  passes every run in both revisions with 100% line and branch coverage and the mutant bars
  met; cell counts held to the corrected plan by `make check-cells`
- layout of every level of both revisions to GDS from `make`, with no router marker
- sign-off of the base revision: `SIGNOFF PASS` at `tl1_bank`, `tl1_hub` and `naartjie_tl1`
  from one clean `make signoff`, with nothing pending; the top's two hub slews were closed by a
  repeater bay in the west street, and its static drop by the denser M7 to M9 grid
- release runs (`make release`): `SIGNOFF PASS` at every level of the base revision and at
  both partitions of the final revision
- own checks of the base revision: flat timing (port skew 45.6 ps, hold +8.0 / +5.6 ps),
  four-state run, scan shift through every chain of the routed netlists, floorplan and
  utilization, SLVT share; CI green at commit 49691b3 (772 s)
- sign-off of the final revision's partitions: `SIGNOFF PASS` at `tl1_bank` and `tl1_hub`
- own checks of both revisions: pin check of every level, final against base (routed DEF and
  LEF, 0 differences); hand-off views of both revisions with standalone constraints, equal to
  the project's on all 24 cases
- the drop split by layer after the grid change (`scripts/ir_split.py`)

Open:

- top, final revision: `SIGNOFF OPEN` on one slew at `u_bank3/fill_data[226]` (176.9 ps
  against 174.7 ps). The final bank's placement moved that input's first buffer 56 µm inside
  the partition; holding every port's wire whole fixes the pin but moved the top's clock tree
  in the base revision. A tree built from a placed trunk closed the final top in scratch runs
  and is kept on the branch `top-clock-trunk`, not yet run end to end (run record "Top-level
  closure of the base revision", sections Repeater bay and Clock tree of the top).
- flat timing of the final revision: hold −3.0 ps at SS on `l2_fill_valid` into the L2 link's
  fill clock gate (listed in `signoff/pending`); the same run notes four pins at 204.3 ps of
  slew (`u_fill.beat_data[254]/D` in the banks) against 200, which the flat check reports but
  does not fail on
- the base top's shift-mode hold at FF is +0.6 ps at sign-off and −4.5 ps on the flow's own
  extraction: thin, and not a miss of sign-off
- the two surviving mutants (the window write clock inverted, a counter's clock gate held
  open) change nothing at the ports; bench checks inside the design caught them but the
  sign-off command's design check does not allow them, so they were taken out and the
  survivors stay; the mutant bars are met (run record "Bench checks for the surviving mutants")
- the top's clock tree comes out differently with small changes of the partitions' views;
  the trunk on the branch above is the fix under way
