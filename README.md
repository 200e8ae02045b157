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

**Sign-off:** both partitions are signed off (`SIGNOFF PASS tl1_bank-base`, `SIGNOFF PASS
tl1_hub-base`). The top level is not: its whole run ends `SIGNOFF OPEN naartjie_tl1-base`,
open on `ir` (static drop 2.90% against 2%) and `electrical` (one net's slew, 355 ps against
200), both listed in `signoff/pending`; every other check passes, timing in both modes at SS,
TT and FF, DRC, LVS and the levels check among them. The final revision is routed but not run through sign-off.

## Targets and results

Figures come from the runs in the run record "Routing to GDS and the first sign-off runs" and
the runs table, on the layouts and configuration of commit fa3801f. Slack is at SS for setup and FF for hold, with 5% derates,
35 ps of setup and 8 ps of hold uncertainty, on extracted wires with propagated clocks.

| Target | Limit | Base revision, routed |
|---|---|---|
| Core clock at SS, 0.63 V, 100 C, with OCV | 850 MHz (1,176 ps) | setup slack: bank +45.4 ps, hub +137.4 ps, top +14.7 ps |
| Hold at FF | met | bank +7.6 ps, hub +9.4 ps, top +13.9 ps |
| AXI4-Lite clock, scan shift clock | 425 MHz, 100 MHz | met at every level; shift setup slack top +642 ps, partitions over 3.6 ns |
| Flat timing across the hierarchy (own check) | slack met, port registers within 58.8 ps of the mean | setup +27.7 ps (SS), hold +0.2 ps (FF), shift met; one port register 65.1 ps from the mean at SS (missed, listed) |
| Hit latency, port to port | at most 14 cycles | 10 cycles |
| Hit quads in distinct banks | 1,000 per 1,000 cycles (54 GB/s) | 1,000 |
| Cells, SRAMs | planned 79,706 synthesized (final revision 86,627), each level within 0.5%, from a first estimate of about 114,000 placed, and 34 SRAMs | 79,706 synthesized (final revision 86,627), 119,848 placed, 34 SRAMs |
| Partition utilization after scan | 52% base, at most 56% final | bank 51.79% / 55.28%, hub 51.91% |
| SLVT cells | at most 28% | 0.9% to 9.3% (synthesized and routed netlists) |
| Static IR drop per rail | top 2%, each partition 1% | bank 0.74%, hub 0.59%, top 2.90% (missed) |
| Power at the workload, TT | − | bank 64.1 mW, hub 24.3 mW, top 283.4 mW with the partitions |
| Clocks at every level | the sign-off command's clocks check | passed; top insertion 556 ps, skew 49 ps, port skew 29.6 ps, clock slew 29 ps |
| Channels between partitions | at most 10 µm | 8 to 10 µm |
| Scan chain length | at most 1,500 flip-flops | bank 1,263, hub 1,122, top 292; the shift run flushes all 26 chains of the routed netlists |
| Router and DRC markers | none | none at any level (the top's DRC deck ran on 143 of its 713 windows) |
| Pin positions, base against final | identical | identical at every level, routed layouts and abstracts |
| Sign-off at every level | SIGNOFF PASS | bank PASS, hub PASS, top OPEN (two pending items) |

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

Closed:

- port contract, specification, protocol models, design review table and integration notes
- RTL of every level in both revisions at full size, frozen at commit c414712; the testbench
  passes every run in both revisions with 100% line and branch coverage and the mutant bars
  met, and CI runs coverage
- constraints of both modes for every level, synthesis and equivalence of every level
- layout of every level of the base revision to GDS from `make`: clock trees, global and
  detailed routes with no router marker, an ECO stage on the extracted wires, fill, GDS,
  abstracts and timing views per corner from the routed partitions, hand-off views
- sign-off of both partitions (PASS), and of the top except the two pending items
- the design-review routes: no overflow in the west street or the south strip at the top, none
  at the hub's narrowest cut
- own checks on the routed layouts: four-state run, scan shift through every chain, floorplan
  and utilization, SLVT share, pin check against the final revision, flat timing

Open:

- the top's static drop, 2.90% (VDD) and 2.65% (VSS) against 2%, with the bump plan of the
  specification's power grid section
- one net of the top with a 355 ps slew, from a counter register's repeater across the strips
- the own flat timing check fails on port skew: one port register 65.1 ps from the mean of
  `clk` at SS, counted with the partitions' registers, against 58.8 ps
- cell counts under the estimate (listed in `signoff/pending`)
- the final revision is routed (layouts built on 4 threads at an earlier commit of the flow)
  but has no sign-off run
- `make signoff` has not been run end to end from a clean checkout; its steps (layouts, the
  three sign-off runs, the own checks and their bad cases) were run one by one with the same
  rules, and the figures above come from those runs
