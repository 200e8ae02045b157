# speed grade 950 MHz of the final revision, in the outline of the 850 MHz revisions
kind = "block"
kit = "asap7"
cells = 40000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# SRAM power scales with the clock: the 850 MHz figure times 950/850
[power]
macro_mw = { fakeregfile_64x64 = 3.35 }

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

# outline at RTL freeze: 34.884 x 209.016 um
[[goal]]
figure = "die_area_um2"
max = 7291.4
