# Naartjie-TL1

Naartjie-TL1 is the texture L1 cache of one GPU texture processor, built in ASAP7 at 850 MHz.
It takes one quad a cycle from the address unit, looks up as many as four 128-byte lines in
four set-interleaved banks of 16 KB, fetches misses from the L2 over a credit link, and
returns 512 bits per quad to the filter in order. It ships in two revisions, `base` (whole-line
fill) and `final` (sectored fill), in the same outlines and pin positions. The top level holds
one hub partition and four copies of one bank partition, with 34 SRAMs.

![The routed top level of the base revision](doc/images/naartjie_tl1-base-routed.png)

The picture shows the base revision's routed top level: the hub in the middle, banks 0 and 1
west of it and banks 2 and 3 east of it, with the top's own cells in the west, north and south
strips and the L2 link crossing the west street. It was drawn by
`make picture-naartjie_tl1-base`; `doc/images/` also holds the routed bank and hub.

**Sign-off:** one unattended `make signoff` of a clean checkout at commit d1dbbd2 gave
`SIGNOFF PASS tl1_bank-base` and `SIGNOFF PASS tl1_hub-base`; the top level ends `SIGNOFF OPEN
naartjie_tl1-base`, open on `electrical` alone (two of the hub's L2 fill pins at 220 and
205 ps against 200, listed in `signoff/pending`); timing in both modes at SS, TT and FF, the
static drop (1.52% VDD, 1.93% VSS), clocks, DRC, LVS and the rest pass. The run stopped in its
own checks on a make-rule fault, since mended, so the pin check and flat timing were run
afterwards in the working copy; the flat check fails on port skew and hold (listed). The
design is therefore not signed off. The final revision's partitions give `SIGNOFF PASS` as
well; its top level is routed and not yet signed off.

## Targets and results

Figures come from the clean `make signoff` at commit d1dbbd2 (run record "Top-level closure
of the base revision", runs table, `runs/signoff.csv`) unless a row says otherwise. Slack is at
SS for setup and FF for hold, with 5% derates, 35 ps of setup and 8 ps of hold uncertainty, on
extracted wires with propagated clocks.

| Target | Limit | Base revision, routed |
|---|---|---|
| Core clock at SS, 0.63 V, 100 C, with OCV | 850 MHz (1,176 ps) | setup slack: bank +49.7 ps, hub +137.1 ps, top +54.9 ps |
| Hold at FF | met | bank +7.0 ps, hub +9.4 ps, top +4.5 ps |
| AXI4-Lite clock, scan shift clock | 425 MHz, 100 MHz | met at every level; shift setup slack top +642 ps, partitions over 3.6 ns |
| Flat timing across the hierarchy (own check) | slack met, port registers within 58.8 ps of the mean | setup met, hold −16.6 ps (SS) and −11.1 ps (FF), top's port registers 65.7 ps from the mean at SS (missed, listed); every driver annotated or without wire |
| Hit latency, port to port | at most 14 cycles | 10 cycles |
| Hit quads in distinct banks | 1,000 per 1,000 cycles (54 GB/s) | 1,000 |
| Cells, SRAMs | planned 79,706 synthesized (final revision 86,627), each level within 0.5%, from a first estimate of about 114,000 placed, and 34 SRAMs | 79,706 synthesized (final revision 86,627), 119,848 placed, 34 SRAMs |
| Partition utilization after scan | 52% base, at most 56% final | bank 51.79% / 55.28%, hub 51.91% |
| SLVT cells | at most 28% | 0.9% to 9.3% (synthesized and routed netlists) |
| Static IR drop per rail | top 2%, each partition 1% | bank 0.74%, hub 0.65%, top 1.52% (VDD) / 1.93% (VSS) |
| Power at the workload, TT | − | bank 64.1 mW, hub 24.4 mW, top 283.9 mW with the partitions |
| Clocks at every level | the sign-off command's clocks check | passed; top insertion 612 ps, skew 58 ps, port skew 41.1 ps, clock slew 30 ps |
| Channels between partitions | at most 10 µm | 8 to 10 µm |
| Scan chain length | at most 1,500 flip-flops | bank 1,263, hub 1,122, top 292; the shift run flushes all 26 chains of the routed netlists |
| Router and DRC markers | none | none at any level (the top's DRC deck ran on 143 of its 713 windows) |
| Pin positions, base against final | identical | identical at every level, routed layouts and abstracts |
| Sign-off at every level | SIGNOFF PASS | bank PASS, hub PASS, top OPEN (two slews); final revision: bank PASS, hub PASS, top not run |

The planned cell counts were corrected to the synthesized counts of each level and revision,
with every unit at full size and the miss-queue depth at its largest accepted value (32).
`make check-cells` holds each netlist within 0.5% of them. The first estimate, about 114,000,
counts placed cells, which include the clock trees and the buffers that the layout adds, and
the routed base revision places 119,848. The specification's section Levels and revisions
gives both per level.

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

## Tests

```
make check
```

`make check` is what CI runs (`.ci/run` installs the packages first): the testbench, its line
and branch coverage and its mutants in both revisions through the sign-off command, synthesis
and equivalence of the bank, the bank placed and held to its floorplan and scan targets, its
placed netlist proved equal to the RTL, every level's constraints judged early, and the own
checks on their failing inputs.

`make signoff` rebuilds every level of the base revision from the netlists to GDS, runs the
sign-off command on each level (partitions first) with a row in `runs/signoff.csv`, and then
the project's own checks on the routed layouts: the four-state run, the scan shift through
every chain of the routed netlists, the floorplan and utilization check, the SLVT share, the
pin check against the final revision, and flat timing across the hierarchy at SS and FF in
both modes; each own check is then shown failing on a bad input. `make handoff` gathers the
hand-off views (GDS, LEF, Liberty at three corners, netlist, SPEF, SDC) of every level, and
`make model` runs the protocol models.

## Documents

- `doc/interface.rst`: ports, registers and ordering rules
- `doc/specification.rst`: the design, floorplan, clocking, budgets and RTL freeze
- `doc/protocol_models.rst`: the protocol models, what they cover and what they found
- `doc/design_review.rst`: review findings and the tests that cover them
- `doc/integration.rst`: clocks, resets, modes, scan and hand-off views for chip integration
- `runs/runs.rst`: the table of runs, with a record of each run that decided something

## Tools

Sign-off is the installed command `signoff`, configured in `signoff/` for each partition and
the top level; only its SIGNOFF PASS counts as signed off. The team's synthesis, layout,
simulation and equivalence tools, their versions and the step that each runs are listed in
`tools/README.rst`. KLayout streams the GDS, OpenSTA runs the flat timing, and the protocol
models need the Debian package `rumur`.

## Status

Figures and verdicts below come from commit d1dbbd2 (clean `make signoff`) and the runs
after it that the run record "Top-level closure of the base revision" lists.

Closed:

- port contract, specification, protocol models, design review table and integration notes
- RTL of every level in both revisions at full size, frozen at commit c414712; the testbench
  passes every run in both revisions with 100% line and branch coverage and the mutant bars
  met, and CI runs coverage; cell counts held to the corrected plan by `make check-cells`
- layout of every level of both revisions to GDS from `make`, with no router marker
- sign-off: `tl1_bank` and `tl1_hub` PASS in both revisions; the top's static drop now passes
  (1.52% / 1.93%) with the denser M7 to M9 grid
- own checks: four-state run, scan shift through every chain of the routed netlists, floorplan
  and utilization, SLVT share, pin check of every level, base against final (routed DEF and
  LEF, 0 differences)

Open:

- top, base revision: `SIGNOFF OPEN` on two slews at the hub's L2 fill pins (220 and 205 ps
  against 200); the flow's own timing reads 147 ps there and the difference is not explained
- flat timing (own check): the top's port registers 65.7 ps from the mean at SS against
  58.8 ps, and hold −16.6 ps (SS) / −11.1 ps (FF) in functional mode; three attempts at the
  partitions' clock balance are recorded
- top, final revision: routed, sign-off run without `--record`: FAIL on two hub slews
  (264 ps at a branch buffer, 255 ps at `u_hub/l2_fill_valid`) and on port skew (76.0 ps at
  SS), 27 checks passed
- `make signoff` stopped in its own checks on a make-rule fault, mended by commit 4b2878f and
  not yet rerun end to end
- the two surviving mutants (the window write clock inverted, a counter's clock gate held
  open) change nothing at the ports, so no bench check was added; the mutant bars are met
- `scripts/ir_split.py` does not yet read the new grid's via arrays, so the drop split after
  the change is missing
