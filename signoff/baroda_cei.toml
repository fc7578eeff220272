# Baroda-CEI sign-off configuration
include = "signoff/baroda_cei.limits.toml"
design = "design.json"

# aclk is clk divided by two at chip level, edges aligned
related_clocks = [["clk", "aclk"]]

[files]
synth = "build/synth/baroda_cei.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# Chip bumps, 40 um apart for each rail in the same columns, VSS half a pitch north of VDD
# Each bump feeds the M9 straps of its net under a 16 um pad.
[power]
mode = "func"
# Bump feed points, written by scripts/bump_sources.py from the routed DEF
sources.VDD = [
  ["M9", 15.160, 20.000],
  ["M9", 19.160, 20.000],
  ["M9", 23.160, 20.000],
  ["M9", 27.160, 20.000],
  ["M9", 55.160, 20.000],
  ["M9", 59.160, 20.000],
  ["M9", 63.160, 20.000],
  ["M9", 67.160, 20.000],
  ["M9", 95.160, 20.000],
  ["M9", 99.160, 20.000],
  ["M9", 103.160, 20.000],
  ["M9", 107.160, 20.000],
  ["M9", 135.160, 20.000],
  ["M9", 139.160, 20.000],
  ["M9", 143.160, 20.000],
  ["M9", 147.160, 20.000],
  ["M9", 175.160, 20.000],
  ["M9", 179.160, 20.000],
  ["M9", 183.160, 20.000],
  ["M9", 187.160, 20.000],
  ["M9", 215.160, 20.000],
  ["M9", 219.160, 20.000],
  ["M9", 223.160, 20.000],
  ["M9", 227.160, 20.000],
  ["M9", 255.160, 20.000],
  ["M9", 259.160, 20.000],
  ["M9", 263.160, 20.000],
  ["M9", 267.160, 20.000],
  ["M9", 15.160, 60.000],
  ["M9", 19.160, 60.000],
  ["M9", 23.160, 60.000],
  ["M9", 27.160, 60.000],
  ["M9", 55.160, 60.000],
  ["M9", 59.160, 60.000],
  ["M9", 63.160, 60.000],
  ["M9", 67.160, 60.000],
  ["M9", 95.160, 60.000],
  ["M9", 99.160, 60.000],
  ["M9", 103.160, 60.000],
  ["M9", 107.160, 60.000],
  ["M9", 135.160, 60.000],
  ["M9", 139.160, 60.000],
  ["M9", 143.160, 60.000],
  ["M9", 147.160, 60.000],
  ["M9", 175.160, 60.000],
  ["M9", 179.160, 60.000],
  ["M9", 183.160, 60.000],
  ["M9", 187.160, 60.000],
  ["M9", 215.160, 60.000],
  ["M9", 219.160, 60.000],
  ["M9", 223.160, 60.000],
  ["M9", 227.160, 60.000],
  ["M9", 255.160, 60.000],
  ["M9", 259.160, 60.000],
  ["M9", 263.160, 60.000],
  ["M9", 267.160, 60.000],
  ["M9", 15.160, 100.000],
  ["M9", 19.160, 100.000],
  ["M9", 23.160, 100.000],
  ["M9", 27.160, 100.000],
  ["M9", 55.160, 100.000],
  ["M9", 59.160, 100.000],
  ["M9", 63.160, 100.000],
  ["M9", 67.160, 100.000],
  ["M9", 95.160, 100.000],
  ["M9", 99.160, 100.000],
  ["M9", 103.160, 100.000],
  ["M9", 107.160, 100.000],
  ["M9", 135.160, 100.000],
  ["M9", 139.160, 100.000],
  ["M9", 143.160, 100.000],
  ["M9", 147.160, 100.000],
  ["M9", 175.160, 100.000],
  ["M9", 179.160, 100.000],
  ["M9", 183.160, 100.000],
  ["M9", 187.160, 100.000],
  ["M9", 215.160, 100.000],
  ["M9", 219.160, 100.000],
  ["M9", 223.160, 100.000],
  ["M9", 227.160, 100.000],
  ["M9", 255.160, 100.000],
  ["M9", 259.160, 100.000],
  ["M9", 263.160, 100.000],
  ["M9", 267.160, 100.000],
]
sources.VSS = [
  ["M9", 13.160, 40.000],
  ["M9", 17.160, 40.000],
  ["M9", 21.160, 40.000],
  ["M9", 25.160, 40.000],
  ["M9", 53.160, 40.000],
  ["M9", 57.160, 40.000],
  ["M9", 61.160, 40.000],
  ["M9", 65.160, 40.000],
  ["M9", 93.160, 40.000],
  ["M9", 97.160, 40.000],
  ["M9", 101.160, 40.000],
  ["M9", 105.160, 40.000],
  ["M9", 133.160, 40.000],
  ["M9", 137.160, 40.000],
  ["M9", 141.160, 40.000],
  ["M9", 145.160, 40.000],
  ["M9", 173.160, 40.000],
  ["M9", 177.160, 40.000],
  ["M9", 181.160, 40.000],
  ["M9", 185.160, 40.000],
  ["M9", 213.160, 40.000],
  ["M9", 217.160, 40.000],
  ["M9", 221.160, 40.000],
  ["M9", 225.160, 40.000],
  ["M9", 253.160, 40.000],
  ["M9", 257.160, 40.000],
  ["M9", 261.160, 40.000],
  ["M9", 265.160, 40.000],
  ["M9", 13.160, 80.000],
  ["M9", 17.160, 80.000],
  ["M9", 21.160, 80.000],
  ["M9", 25.160, 80.000],
  ["M9", 53.160, 80.000],
  ["M9", 57.160, 80.000],
  ["M9", 61.160, 80.000],
  ["M9", 65.160, 80.000],
  ["M9", 93.160, 80.000],
  ["M9", 97.160, 80.000],
  ["M9", 101.160, 80.000],
  ["M9", 105.160, 80.000],
  ["M9", 133.160, 80.000],
  ["M9", 137.160, 80.000],
  ["M9", 141.160, 80.000],
  ["M9", 145.160, 80.000],
  ["M9", 173.160, 80.000],
  ["M9", 177.160, 80.000],
  ["M9", 181.160, 80.000],
  ["M9", 185.160, 80.000],
  ["M9", 213.160, 80.000],
  ["M9", 217.160, 80.000],
  ["M9", 221.160, 80.000],
  ["M9", 225.160, 80.000],
  ["M9", 253.160, 80.000],
  ["M9", 257.160, 80.000],
  ["M9", 261.160, 80.000],
  ["M9", 265.160, 80.000],
  ["M9", 13.160, 120.000],
  ["M9", 17.160, 120.000],
  ["M9", 21.160, 120.000],
  ["M9", 25.160, 120.000],
  ["M9", 53.160, 120.000],
  ["M9", 57.160, 120.000],
  ["M9", 61.160, 120.000],
  ["M9", 65.160, 120.000],
  ["M9", 93.160, 120.000],
  ["M9", 97.160, 120.000],
  ["M9", 101.160, 120.000],
  ["M9", 105.160, 120.000],
  ["M9", 133.160, 120.000],
  ["M9", 137.160, 120.000],
  ["M9", 141.160, 120.000],
  ["M9", 145.160, 120.000],
  ["M9", 173.160, 120.000],
  ["M9", 177.160, 120.000],
  ["M9", 181.160, 120.000],
  ["M9", 185.160, 120.000],
  ["M9", 213.160, 120.000],
  ["M9", 217.160, 120.000],
  ["M9", 221.160, 120.000],
  ["M9", 225.160, 120.000],
  ["M9", 253.160, 120.000],
  ["M9", 257.160, 120.000],
  ["M9", 261.160, 120.000],
  ["M9", 265.160, 120.000],
]

# SRAMs, with the project's own models
[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# Modes, functional first
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan is stitched in layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained after placement; the RTL ties scan_out low"

# Resets, each into a two-flop synchronizer of its own clock
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "aresetn"]
modes = ["func"]
reason = "asynchronous reset inputs, each taken by a cei_reset_sync on its own clock"

# AXI responses are OKAY or SLVERR only, and registers are whole words
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers OKAY (00) or SLVERR (10), so the low response bit is always 0"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "every register is a 32-bit word, and the interface ignores address bits 1:0"
