# Baroda-CEI sign-off configuration
include = "signoff/baroda_cei.limits.toml"
design = "design.json"

# aclk is clk divided by two at chip level, edges aligned
related_clocks = [["clk", "aclk"]]

[files]
synth = "build/synth/baroda_cei.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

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

[[crossing]]
scheme = "other"
from = ["rst_n", "aresetn"]
modes = ["shift"]
reason = "in shift the synchronizer flops carry scan data and the tester holds both resets inactive"
