include = "signoff/tl1_bank.limits.toml"
name = "tl1_bank-$variant"
design = "designs/tl1_bank-$variant.json"

[vars]
variant = "base"

[[mode]]
name = "func"
sdc = ["constraints/tl1_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tl1_bank.shift.sdc"]

# boundary budgets: each side of a partition boundary takes at most 40% of the period
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.7056]
output_ns = [0.0, 0.7056]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 30

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 30

# inputs that the top drives from its ports, held from 50 ps before the edge, rst_n from 70
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [-0.07, 0.7056]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [-0.05, 0.7056]

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [-0.07, 6.0]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [-0.05, 6.0]

[[macro]]
name = "fakeram_32x46"

[[macro]]
name = "fakeram_256x128"

# the top level's bench, in which the bank is tested, holds the hub's window too
[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after the first global placement"

# the bank's own bench at its ports, for the faults that the top's bench cannot reach in a bank
[[extra_bench]]
top = "tl1_bank_tb"
files = ["tests/bank/tl1_bank_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=all +seed=1"]

[files]
synth = "build/tl1_bank-$variant/synth/synth.v"
def = "build/tl1_bank-$variant/layout/final.def"
gds = "build/tl1_bank-$variant/layout/final.gds"
