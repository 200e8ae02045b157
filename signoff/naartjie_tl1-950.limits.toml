# speed grade 950 MHz of the final revision, in the outline of the 850 MHz revisions
kind = "block"
kit = "asap7"
cells = 20000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0526
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "aclk"
modes = ["func"]
period_ns = 2.1052
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# the chip's budgets keep their share of the period: 470, 470, 650 and 1,180 ps at 850 MHz
[[timing.port]]
name = "au_*"
modes = ["func"]
input_ns = [0.0, 0.421]
output_ns = [0.0, 0.421]

[[timing.port]]
name = "flt_*"
modes = ["func"]
input_ns = [0.0, 0.421]
output_ns = [0.0, 0.421]

[[timing.port]]
name = "l2_*"
modes = ["func"]
input_ns = [0.0, 0.582]
output_ns = [0.0, 0.582]

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 1.056]
output_ns = [0.0, 1.056]

[[goal]]
figure = "bench_hit_quads_per_kcycle"
min = 1000

[[goal]]
figure = "bench_hit_latency_cycles"
max = 14

# outline at RTL freeze: 305.478 x 228.960 um
[[goal]]
figure = "die_area_um2"
max = 69942.3
