# speed grade 950 MHz of the final revision, in the outline of the 850 MHz revisions
kind = "block"
kit = "asap7"
cells = 42000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# SRAM power scales with the clock: the 850 MHz figures times 950/850
[power]
macro_mw = { fakeram_256x128 = 8.94, fakeram_32x46 = 2.24 }

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0526
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# outline at RTL freeze: 121.284 x 99.528 um
[[goal]]
figure = "die_area_um2"
max = 12071.2
