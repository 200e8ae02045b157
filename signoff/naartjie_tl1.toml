include = "signoff/naartjie_tl1.limits.toml"
name = "naartjie_tl1-$variant"
design = "designs/naartjie_tl1-$variant.json"
# aclk is divided from clk outside the block, every aclk edge falls on a clk edge, and the two are
# timed together as synchronous clocks (the interface, clocks and resets)
related_clocks = [["aclk", "clk"]]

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

# the scan chains change clock domain through lockup latches, which the scan stage adds
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch where a scan chain passes between the front end's registers on aclk and those on clk"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after the first global placement"

# the package's bumps: one each rail on every M9 strap, 43.2 um apart along it, the rails' rows
# staggered by half that, as the specification's power grid section gives them
[power]
sources.VDD = [
  ["M9", 6.6, 20.0], ["M9", 49.8, 20.0], ["M9", 93.0, 20.0], ["M9", 136.2, 20.0],
  ["M9", 179.4, 20.0], ["M9", 222.6, 20.0], ["M9", 265.8, 20.0], ["M9", 6.6, 63.2],
  ["M9", 49.8, 63.2], ["M9", 93.0, 63.2], ["M9", 136.2, 63.2], ["M9", 179.4, 63.2],
  ["M9", 222.6, 63.2], ["M9", 265.8, 63.2], ["M9", 6.6, 106.4], ["M9", 49.8, 106.4],
  ["M9", 93.0, 106.4], ["M9", 136.2, 106.4], ["M9", 179.4, 106.4], ["M9", 222.6, 106.4],
  ["M9", 265.8, 106.4], ["M9", 6.6, 149.6], ["M9", 49.8, 149.6], ["M9", 93.0, 149.6],
  ["M9", 136.2, 149.6], ["M9", 179.4, 149.6], ["M9", 222.6, 149.6], ["M9", 265.8, 149.6],
  ["M9", 6.6, 192.8], ["M9", 49.8, 192.8], ["M9", 93.0, 192.8], ["M9", 136.2, 192.8],
  ["M9", 179.4, 192.8], ["M9", 222.6, 192.8], ["M9", 265.8, 192.8],
]
sources.VSS = [
  ["M9", 4.0, 41.6], ["M9", 47.2, 41.6], ["M9", 90.4, 41.6], ["M9", 133.6, 41.6],
  ["M9", 176.8, 41.6], ["M9", 220.0, 41.6], ["M9", 263.2, 41.6], ["M9", 4.0, 84.8],
  ["M9", 47.2, 84.8], ["M9", 90.4, 84.8], ["M9", 133.6, 84.8], ["M9", 176.8, 84.8],
  ["M9", 220.0, 84.8], ["M9", 263.2, 84.8], ["M9", 4.0, 128.0], ["M9", 47.2, 128.0],
  ["M9", 90.4, 128.0], ["M9", 133.6, 128.0], ["M9", 176.8, 128.0], ["M9", 220.0, 128.0],
  ["M9", 263.2, 128.0], ["M9", 4.0, 171.2], ["M9", 47.2, 171.2], ["M9", 90.4, 171.2],
  ["M9", 133.6, 171.2], ["M9", 176.8, 171.2], ["M9", 220.0, 171.2], ["M9", 263.2, 171.2],
  ["M9", 4.0, 214.4], ["M9", 47.2, 214.4], ["M9", 90.4, 214.4], ["M9", 133.6, 214.4],
  ["M9", 176.8, 214.4], ["M9", 220.0, 214.4], ["M9", 263.2, 214.4],
]

[files]
synth = "build/naartjie_tl1-$variant/synth/synth.v"
def = "build/naartjie_tl1-$variant/layout/final.def"
gds = "build/naartjie_tl1-$variant/layout/final.gds"
