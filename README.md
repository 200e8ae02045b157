# Naartjie-TL1

Naartjie-TL1 is the texture L1 cache of one GPU texture processor, built in ASAP7 at 850 MHz.
It takes one quad a cycle from the address unit, looks up as many as four 128-byte lines in
four set-interleaved banks of 16 KB, fetches misses from the L2 over a credit link, and
returns 512 bits per quad to the filter in order. It ships in two revisions, `base` (whole-line
fill) and `final` (sectored fill), in the same outlines and pin positions.

A picture of the top level's layout will stand here once the first routed layout exists.

The design is not signed off.

## Targets and results

| Target | Limit | Base | Final |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, with OCV | 850 MHz | not yet measured | not yet measured |
| AXI4-Lite clock, scan shift clock | 425 MHz, 100 MHz | not yet measured | not yet measured |
| Hit latency, port to port | at most 14 cycles | not yet measured | not yet measured |
| Hit quads in distinct banks | 1,000 per 1,000 cycles (54 GB/s) | not yet measured | not yet measured |
| Placed cells, SRAMs | about 114,000, 34 | not yet measured | not yet measured |
| Partition utilization | 52% base, at most 56% final | not yet measured | not yet measured |
| SLVT cells | at most 28% | not yet measured | not yet measured |
| Static IR drop per rail | 3% (top 2%, each partition 1%) | not yet measured | not yet measured |
| Channels between partitions | at most 10 µm | not yet measured | not yet measured |
| Scan chain length | at most 1,500 flip-flops | not yet measured | not yet measured |
| Sign-off at every level | SIGNOFF PASS | not yet measured | not yet measured |

## Documents

- `doc/interface.rst`: ports, registers and ordering rules
- `doc/specification.rst`: the design, floorplan, clocking and budgets
- `doc/design_review.rst`: review findings and the tests that cover them
- `doc/integration.rst`: clocks, resets, modes, scan and hand-off views for chip integration

## Tests

```
bash .ci/run
```

## Tools

Sign-off is the installed command `signoff`, configured in `signoff/` for each partition and
the top level. The team's synthesis, layout, simulation and equivalence tools, their versions
and the step that each runs are listed in `tools/README.rst`. The protocol models need the
apt package `rumur` (`make model`).

## Status

Closed:

- port contract, specification, design review table and integration notes
- constraints of both modes for every level

Open:

- RTL of every level, so far checked only by unit testbenches of the bank, the hub and the
  top's registers
- the top-level testbench and the protocol models
- synthesis of both revisions, `MISS_QUEUE_DEPTH` and the outline freeze
- layout of every level, hand-off views and sign-off
