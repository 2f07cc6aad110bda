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

# The same bench at 16 lanes. A bench may not override a parameter, so the
# top takes its lane count from HSR_LANES.
[[extra_bench]]
top = "othrys_hsr_tb"
files = ["tb/hsr_model_pkg.sv", "tb/othrys_hsr_tb.sv"]
defines = ["HSR_LANES=16"]
plusargs = [
  "+test=workload",
  "+test=small",
  "+test=directed",
  "+test=random +seed=1",
  "+test=random +seed=2",
  "+test=random +seed=3",
  "+test=random +seed=4",
  "+test=resets +seed=1",
  "+test=resets +seed=2",
]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after global placement, so the RTL ties scan_out low"

# Inputs that the specification ignores (Interface, rasterizer records and
# APB): bits 141:131 of a record are in no record type, and apb_paddr[1:0]
# is the byte offset inside a word
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "rast_data[131]", "rast_data[132]", "rast_data[133]", "rast_data[134]", "rast_data[135]", "rast_data[136]", "rast_data[137]", "rast_data[138]", "rast_data[139]", "rast_data[140]", "rast_data[141]"]
reason = "rast_data[141:131] belong to no record type and apb_paddr[1:0] address bytes inside a word; the specification ignores both"

# Reset pins
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
reason = "each reset pin is sampled by its own two-flop synchronizer"

# The APB crossing (Interface, APB): a four-phase request and acknowledge,
# each through a two-flop synchronizer, with the access held in pclk
# registers while the request is high and the read data held in clk
# registers until the acknowledge falls. The core's synchronized reset
# crosses to pclk through a synchronizer of its own.
[[crossing]]
scheme = "synchroniser"
from = ["u_back.u_apb_regs.request", "u_back.u_apb_regs.acknowledge", "u_core_reset.stage2"]
reason = "handshake request and acknowledge, and the core's reset state seen from pclk, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_back.u_apb_regs.held_word", "u_back.u_apb_regs.core_write", "u_back.u_apb_regs.core_wdata"]
reason = "the access's address, direction and write data are held in pclk registers while the request is high; the core reads them only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_back.u_apb_regs.read_hold"]
reason = "the core's read data is held in clk registers until the acknowledge falls; pclk loads it only once the synchronized acknowledge is seen"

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
