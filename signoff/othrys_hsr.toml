include = "signoff/othrys_hsr.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/othrys_hsr/1_synth.v"
odb = "build/othrys_hsr/6_final.odb"
gds = "build/othrys_hsr/6_final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["flow/othrys_hsr.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/othrys_hsr.sdc"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after global placement, so the RTL ties scan_out low"

# Reset pins
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
reason = "each reset pin is sampled by its own two-flop synchronizer"
