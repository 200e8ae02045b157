# outlines at RTL freeze, written by make outline (flow/outline.tcl) from the base revision's
# standard-cell areas after scan at commit 64fb6c9 and kept since, so that later changes of the
# partitions' area no longer move them
set plan {bank_die {0.000 0.000 121.284 99.528} bank_core {1.080 1.080 120.204 98.448} hub_die {0.000 0.000 34.884 209.016} hub_core {1.080 1.080 33.804 207.936} top_die {0.000 0.000 305.478 228.960} top_core {0.000 1.080 305.478 227.880} bank_height 99.528 street 9.96 street_gap 8.0 end_gap 2.0 west_strip 10.0 north_strip 9.960 south_strip 9.984 hub_origin {141.264 9.984 R0} bank_origins {0 {10.000 119.472 R0} 1 {10.000 9.984 MX} 2 {184.194 119.472 MY} 3 {184.194 9.984 R180}}}
