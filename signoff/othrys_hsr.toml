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

# Ports that the locked budgets leave out of a mode. In func the scan ports
# carry no data (scan_en is held low) and get a token 0.1 ns. The functional
# ports keep their func budgets while shifting.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "rast_*"
modes = ["shift"]
input_ns = [0.0, 0.620]
output_ns = [0.0, 0.620]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "shd_*"
modes = ["shift"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.430]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "rel_*"
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# Clock and reset pins, which have no port budget
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0
