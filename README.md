# Naartjie-TL1

Naartjie-TL1 is the texture L1 cache of one GPU texture processor, built in ASAP7 at 850 MHz.
It takes one quad a cycle from the address unit, looks up as many as four 128-byte lines in
four set-interleaved banks of 16 KB, fetches misses from the L2 over a credit link, and
returns 512 bits per quad to the filter in order. It ships in two revisions, `base` (whole-line
fill) and `final` (sectored fill), in the same outlines and pin positions. The top level holds
one hub partition and four copies of one bank partition, with 34 SRAMs.

![The top level of the base revision after detailed placement](doc/images/naartjie_tl1-base-placed.png)

The picture shows the base revision's top level after detailed placement: the hub in the
middle, banks 0 and 1 west of it and banks 2 and 3 east of it, with the top's own cells in the
west, north and south strips. It was drawn by `make picture-naartjie_tl1-base`.

**The design is not signed off.** Every level is placed, and the partitions have clock trees
and global routes; no level has detailed routing, GDS or a whole sign-off run yet.

## Targets and results

Figures come from the layout runs at commits c85c5c9 (partitions) and f424bf6 (top), and the
bench runs named in `runs/`.
Layout slack is at SS with 5% derates and 35 ps of uncertainty, on estimated wires with ideal
clocks, so it is an estimate until the clock tree and extraction exist.

| Target | Limit | Base | Final |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, with OCV | 850 MHz | placed: bank +120.6 ps, hub +103.6 ps, top +48.3 ps | placed: bank +141.6 ps, hub +103.6 ps, top +77.0 ps |
| AXI4-Lite clock, scan shift clock | 425 MHz, 100 MHz | constrained, not yet timed on a layout | constrained, not yet timed on a layout |
| Hit latency, port to port | at most 14 cycles | 10 cycles | 10 cycles |
| Hit quads in distinct banks | 1,000 per 1,000 cycles (54 GB/s) | 1,000 | 1,000 |
| Cells (synthesized), SRAMs | about 114,000, 34 | 80,695, 34 | 85,763, 34 |
| Partition utilization after scan | 52% base, at most 56% final | bank 52.00%, hub 51.93% | bank 54.80%, hub 51.93% |
| SLVT cells | at most 28% | 1.0% to 9.3% | 2.8% to 9.3% |
| Static IR drop per rail | 3% (top 2%, each partition 1%) | not yet measured | not yet measured |
| Channels between partitions | at most 10 µm | 8 to 10 µm | 8 to 10 µm |
| Scan chain length | at most 1,500 flip-flops | bank 1,263, hub 1,122, top 283 | bank 1,287, hub 1,122, top 283 |
| Pin positions, base against final | identical | identical at every level | identical at every level |
| Sign-off at every level | SIGNOFF PASS | not yet run | not yet run |

The cell counts fall short of the estimate although every unit is built at full size: the
miss-queue depth, the one sizing parameter, is at its largest accepted value (32). The
project's cell-count check therefore fails, and the miss is listed in `signoff/pending`.

## Tests

```
make check
```

`make check` is what CI runs (`.ci/run` installs the packages first): the testbench and its
mutants in both revisions through the sign-off command, synthesis and equivalence of the bank,
the bank placed and held to its floorplan and scan targets, its placed netlist proved equal to
the RTL, every level's constraints judged early, and the own checks on their failing inputs.
`make layout` places every level, `make scan-shift`, `make fourstate` and `make pin-check` run
the project's own checks, and `make model` runs the protocol models (outside CI).

## Documents

- `doc/interface.rst`: ports, registers and ordering rules
- `doc/specification.rst`: the design, floorplan, clocking and budgets
- `doc/protocol_models.rst`: the protocol models, what they cover and what they found
- `doc/design_review.rst`: review findings and the tests that cover them
- `doc/integration.rst`: clocks, resets, modes, scan and hand-off views for chip integration
- `runs/runs.rst`: the table of runs, with a record of each run that decided something

## Tools

Sign-off is the installed command `signoff`, configured in `signoff/` for each partition and
the top level; only its SIGNOFF PASS counts as signed off. The team's synthesis, layout,
simulation and equivalence tools, their versions and the step that each runs are listed in
`tools/README.rst`. The protocol models need the Debian package `rumur`.

## Status

Closed:

- port contract, specification, protocol models, design review table and integration notes
- RTL of every level in both revisions, at full size, with the testbench passing every run in
  both revisions, 100% line and branch coverage and the mutant bars met
- constraints of both modes for every level, synthesis and equivalence of every level
- floorplan, power grid, scan stitching and placement of every level in both revisions, within
  5% of the period at the slow corner; scan shift, pin check and floorplan check pass

Open:

- the hub's slack after global routing (setup −11.1 ps, hold −5.5 ps, no repair in that
  stage yet), the top's clock tree, detailed routing, GDS, partition abstracts from routed
  layouts, hand-off views
- sign-off of every level, flat timing across the hierarchy, IR drop, RTL freeze
- cell counts under the estimate (listed in `signoff/pending`)
