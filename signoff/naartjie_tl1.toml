include = "signoff/naartjie_tl1.limits.toml"
name = "naartjie_tl1-$variant"
design = "designs/naartjie_tl1-$variant.json"

[vars]
variant = "base"

[[mode]]
name = "func"
sdc = ["constraints/naartjie_tl1.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/naartjie_tl1.shift.sdc"]

# budgets of the ports that the interface does not list
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.294]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# in shift mode outputs leave half the period to the tester, so that the resets' gates between an
# input and an output keep a tenth of it
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "tl1_bank"
lef = "build/tl1_bank-$variant/layout/tl1_bank.lef"
gds = "build/tl1_bank-$variant/layout/tl1_bank.gds"
lib = { slow = "build/tl1_bank-$variant/layout/tl1_bank_slow.lib", typical = "build/tl1_bank-$variant/layout/tl1_bank_typical.lib", fast = "build/tl1_bank-$variant/layout/tl1_bank_fast.lib" }

[[macro]]
name = "tl1_hub"
lef = "build/tl1_hub-$variant/layout/tl1_hub.lef"
gds = "build/tl1_hub-$variant/layout/tl1_hub.gds"
lib = { slow = "build/tl1_hub-$variant/layout/tl1_hub_slow.lib", typical = "build/tl1_hub-$variant/layout/tl1_hub_typical.lib", fast = "build/tl1_hub-$variant/layout/tl1_hub_fast.lib" }

[[macro]]
name = "fakeram_32x46"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after the first global placement"

[files]
synth = "build/naartjie_tl1-$variant/synth/synth.v"
def = "build/naartjie_tl1-$variant/layout/final.def"
gds = "build/naartjie_tl1-$variant/layout/final.gds"
