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

# the package's bumps: one for each rail on every fourth M9 strap of its net, 43.2 um apart along
# it, the rails' rows staggered by half that, as the specification's power grid section gives
# them; each bump's 16 um pad lands on its strap at four points 4 um apart
[power]
sources.VDD = [
  ["M9", 6.6, 14.0], ["M9", 6.6, 18.0], ["M9", 6.6, 22.0], ["M9", 6.6, 26.0],
  ["M9", 49.8, 14.0], ["M9", 49.8, 18.0], ["M9", 49.8, 22.0], ["M9", 49.8, 26.0],
  ["M9", 93.0, 14.0], ["M9", 93.0, 18.0], ["M9", 93.0, 22.0], ["M9", 93.0, 26.0],
  ["M9", 136.2, 14.0], ["M9", 136.2, 18.0], ["M9", 136.2, 22.0], ["M9", 136.2, 26.0],
  ["M9", 179.4, 14.0], ["M9", 179.4, 18.0], ["M9", 179.4, 22.0], ["M9", 179.4, 26.0],
  ["M9", 222.6, 14.0], ["M9", 222.6, 18.0], ["M9", 222.6, 22.0], ["M9", 222.6, 26.0],
  ["M9", 265.8, 14.0], ["M9", 265.8, 18.0], ["M9", 265.8, 22.0], ["M9", 265.8, 26.0],
  ["M9", 6.6, 57.2], ["M9", 6.6, 61.2], ["M9", 6.6, 65.2], ["M9", 6.6, 69.2],
  ["M9", 49.8, 57.2], ["M9", 49.8, 61.2], ["M9", 49.8, 65.2], ["M9", 49.8, 69.2],
  ["M9", 93.0, 57.2], ["M9", 93.0, 61.2], ["M9", 93.0, 65.2], ["M9", 93.0, 69.2],
  ["M9", 136.2, 57.2], ["M9", 136.2, 61.2], ["M9", 136.2, 65.2], ["M9", 136.2, 69.2],
  ["M9", 179.4, 57.2], ["M9", 179.4, 61.2], ["M9", 179.4, 65.2], ["M9", 179.4, 69.2],
  ["M9", 222.6, 57.2], ["M9", 222.6, 61.2], ["M9", 222.6, 65.2], ["M9", 222.6, 69.2],
  ["M9", 265.8, 57.2], ["M9", 265.8, 61.2], ["M9", 265.8, 65.2], ["M9", 265.8, 69.2],
  ["M9", 6.6, 100.4], ["M9", 6.6, 104.4], ["M9", 6.6, 108.4], ["M9", 6.6, 112.4],
  ["M9", 49.8, 100.4], ["M9", 49.8, 104.4], ["M9", 49.8, 108.4], ["M9", 49.8, 112.4],
  ["M9", 93.0, 100.4], ["M9", 93.0, 104.4], ["M9", 93.0, 108.4], ["M9", 93.0, 112.4],
  ["M9", 136.2, 100.4], ["M9", 136.2, 104.4], ["M9", 136.2, 108.4], ["M9", 136.2, 112.4],
  ["M9", 179.4, 100.4], ["M9", 179.4, 104.4], ["M9", 179.4, 108.4], ["M9", 179.4, 112.4],
  ["M9", 222.6, 100.4], ["M9", 222.6, 104.4], ["M9", 222.6, 108.4], ["M9", 222.6, 112.4],
  ["M9", 265.8, 100.4], ["M9", 265.8, 104.4], ["M9", 265.8, 108.4], ["M9", 265.8, 112.4],
  ["M9", 6.6, 143.6], ["M9", 6.6, 147.6], ["M9", 6.6, 151.6], ["M9", 6.6, 155.6],
  ["M9", 49.8, 143.6], ["M9", 49.8, 147.6], ["M9", 49.8, 151.6], ["M9", 49.8, 155.6],
  ["M9", 93.0, 143.6], ["M9", 93.0, 147.6], ["M9", 93.0, 151.6], ["M9", 93.0, 155.6],
  ["M9", 136.2, 143.6], ["M9", 136.2, 147.6], ["M9", 136.2, 151.6], ["M9", 136.2, 155.6],
  ["M9", 179.4, 143.6], ["M9", 179.4, 147.6], ["M9", 179.4, 151.6], ["M9", 179.4, 155.6],
  ["M9", 222.6, 143.6], ["M9", 222.6, 147.6], ["M9", 222.6, 151.6], ["M9", 222.6, 155.6],
  ["M9", 265.8, 143.6], ["M9", 265.8, 147.6], ["M9", 265.8, 151.6], ["M9", 265.8, 155.6],
  ["M9", 6.6, 186.8], ["M9", 6.6, 190.8], ["M9", 6.6, 194.8], ["M9", 6.6, 198.8],
  ["M9", 49.8, 186.8], ["M9", 49.8, 190.8], ["M9", 49.8, 194.8], ["M9", 49.8, 198.8],
  ["M9", 93.0, 186.8], ["M9", 93.0, 190.8], ["M9", 93.0, 194.8], ["M9", 93.0, 198.8],
  ["M9", 136.2, 186.8], ["M9", 136.2, 190.8], ["M9", 136.2, 194.8], ["M9", 136.2, 198.8],
  ["M9", 179.4, 186.8], ["M9", 179.4, 190.8], ["M9", 179.4, 194.8], ["M9", 179.4, 198.8],
  ["M9", 222.6, 186.8], ["M9", 222.6, 190.8], ["M9", 222.6, 194.8], ["M9", 222.6, 198.8],
  ["M9", 265.8, 186.8], ["M9", 265.8, 190.8], ["M9", 265.8, 194.8], ["M9", 265.8, 198.8],
]
sources.VSS = [
  ["M9", 4.0, 35.6], ["M9", 4.0, 39.6], ["M9", 4.0, 43.6], ["M9", 4.0, 47.6],
  ["M9", 47.2, 35.6], ["M9", 47.2, 39.6], ["M9", 47.2, 43.6], ["M9", 47.2, 47.6],
  ["M9", 90.4, 35.6], ["M9", 90.4, 39.6], ["M9", 90.4, 43.6], ["M9", 90.4, 47.6],
  ["M9", 133.6, 35.6], ["M9", 133.6, 39.6], ["M9", 133.6, 43.6], ["M9", 133.6, 47.6],
  ["M9", 176.8, 35.6], ["M9", 176.8, 39.6], ["M9", 176.8, 43.6], ["M9", 176.8, 47.6],
  ["M9", 220.0, 35.6], ["M9", 220.0, 39.6], ["M9", 220.0, 43.6], ["M9", 220.0, 47.6],
  ["M9", 263.2, 35.6], ["M9", 263.2, 39.6], ["M9", 263.2, 43.6], ["M9", 263.2, 47.6],
  ["M9", 4.0, 78.8], ["M9", 4.0, 82.8], ["M9", 4.0, 86.8], ["M9", 4.0, 90.8],
  ["M9", 47.2, 78.8], ["M9", 47.2, 82.8], ["M9", 47.2, 86.8], ["M9", 47.2, 90.8],
  ["M9", 90.4, 78.8], ["M9", 90.4, 82.8], ["M9", 90.4, 86.8], ["M9", 90.4, 90.8],
  ["M9", 133.6, 78.8], ["M9", 133.6, 82.8], ["M9", 133.6, 86.8], ["M9", 133.6, 90.8],
  ["M9", 176.8, 78.8], ["M9", 176.8, 82.8], ["M9", 176.8, 86.8], ["M9", 176.8, 90.8],
  ["M9", 220.0, 78.8], ["M9", 220.0, 82.8], ["M9", 220.0, 86.8], ["M9", 220.0, 90.8],
  ["M9", 263.2, 78.8], ["M9", 263.2, 82.8], ["M9", 263.2, 86.8], ["M9", 263.2, 90.8],
  ["M9", 4.0, 122.0], ["M9", 4.0, 126.0], ["M9", 4.0, 130.0], ["M9", 4.0, 134.0],
  ["M9", 47.2, 122.0], ["M9", 47.2, 126.0], ["M9", 47.2, 130.0], ["M9", 47.2, 134.0],
  ["M9", 90.4, 122.0], ["M9", 90.4, 126.0], ["M9", 90.4, 130.0], ["M9", 90.4, 134.0],
  ["M9", 133.6, 122.0], ["M9", 133.6, 126.0], ["M9", 133.6, 130.0], ["M9", 133.6, 134.0],
  ["M9", 176.8, 122.0], ["M9", 176.8, 126.0], ["M9", 176.8, 130.0], ["M9", 176.8, 134.0],
  ["M9", 220.0, 122.0], ["M9", 220.0, 126.0], ["M9", 220.0, 130.0], ["M9", 220.0, 134.0],
  ["M9", 263.2, 122.0], ["M9", 263.2, 126.0], ["M9", 263.2, 130.0], ["M9", 263.2, 134.0],
  ["M9", 4.0, 165.2], ["M9", 4.0, 169.2], ["M9", 4.0, 173.2], ["M9", 4.0, 177.2],
  ["M9", 47.2, 165.2], ["M9", 47.2, 169.2], ["M9", 47.2, 173.2], ["M9", 47.2, 177.2],
  ["M9", 90.4, 165.2], ["M9", 90.4, 169.2], ["M9", 90.4, 173.2], ["M9", 90.4, 177.2],
  ["M9", 133.6, 165.2], ["M9", 133.6, 169.2], ["M9", 133.6, 173.2], ["M9", 133.6, 177.2],
  ["M9", 176.8, 165.2], ["M9", 176.8, 169.2], ["M9", 176.8, 173.2], ["M9", 176.8, 177.2],
  ["M9", 220.0, 165.2], ["M9", 220.0, 169.2], ["M9", 220.0, 173.2], ["M9", 220.0, 177.2],
  ["M9", 263.2, 165.2], ["M9", 263.2, 169.2], ["M9", 263.2, 173.2], ["M9", 263.2, 177.2],
  ["M9", 4.0, 208.4], ["M9", 4.0, 212.4], ["M9", 4.0, 216.4], ["M9", 4.0, 220.4],
  ["M9", 47.2, 208.4], ["M9", 47.2, 212.4], ["M9", 47.2, 216.4], ["M9", 47.2, 220.4],
  ["M9", 90.4, 208.4], ["M9", 90.4, 212.4], ["M9", 90.4, 216.4], ["M9", 90.4, 220.4],
  ["M9", 133.6, 208.4], ["M9", 133.6, 212.4], ["M9", 133.6, 216.4], ["M9", 133.6, 220.4],
  ["M9", 176.8, 208.4], ["M9", 176.8, 212.4], ["M9", 176.8, 216.4], ["M9", 176.8, 220.4],
  ["M9", 220.0, 208.4], ["M9", 220.0, 212.4], ["M9", 220.0, 216.4], ["M9", 220.0, 220.4],
  ["M9", 263.2, 208.4], ["M9", 263.2, 212.4], ["M9", 263.2, 216.4], ["M9", 263.2, 220.4],
]

[files]
synth = "build/naartjie_tl1-$variant/synth/synth.v"
def = "build/naartjie_tl1-$variant/layout/final.def"
gds = "build/naartjie_tl1-$variant/layout/final.gds"
