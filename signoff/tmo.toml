# ------------------------------------------------------------------------------
# tmo.toml
# Sign-off configuration of the tmo block
# ------------------------------------------------------------------------------

include = "signoff/tmo.limits.toml"
design  = "design.json"

[files]
synth = "build/synth/tmo.v"
def   = "build/layout/final.def"
gds   = "build/layout/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/tmo_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tmo_shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_64x28"
model = ["macros/fakeram7_64x28.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

# ------------------------------------------------------------------------------
# Port drivers and loads
# ------------------------------------------------------------------------------

# AXI: a repeater at the NoC bridge boundary, about 50 um of M5/M6 to the pins
[[timing.port]]
name    = "m_axi_*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Descriptor, interrupt and register port: neighbouring blocks
[[timing.port]]
name    = "desc_*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name    = "irq_*"
load_ff = 5

[[timing.port]]
name    = "reg_*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Last buffer of the SoC clock tree
[[timing.port]]
name   = "clk_*"
driver = "BUFx8_ASAP7_75t_R"

# Scan ports: the chains' end flops drive scan_out in func too
[[timing.port]]
name     = "scan_in*"
modes    = ["func"]
input_ns = [0.0, 0.410]
driver   = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.410]
load_ff   = 5

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# Functional ports keep their budgets in shift
[[timing.port]]
name      = "m_axi_*"
modes     = ["shift"]
input_ns  = [0.0, 0.590]
output_ns = [0.0, 0.590]

[[timing.port]]
name      = "desc_*"
modes     = ["shift"]
input_ns  = [0.0, 0.410]
output_ns = [0.0, 0.410]

[[timing.port]]
name      = "irq_*"
modes     = ["shift"]
output_ns = [0.0, 0.410]

[[timing.port]]
name      = "reg_*"
modes     = ["shift"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Resets, scan_en and test_mode from the SoC reset and test controller
[[timing.port]]
name   = "*"
driver = "BUFx2_ASAP7_75t_R"

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_reg_n"]
modes  = ["func"]
reason = "asynchronous reset inputs, each through a two-stage reset synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_reg_n"]
modes  = ["shift"]
reason = "in scan shift the reset synchronizers are bypassed from their ports"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regport.xfer_req"]
reason = "register request level into the core domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.xfer_ack", "u_regs.xfer_busy"]
reason = "acknowledge and busy levels back into the register domain"

[[crossing]]
scheme = "qualified"
from   = ["u_regport.xfer_we", "u_regport.xfer_addr", "u_regport.xfer_wdata"]
reason = "held stable from before the request rises until the acknowledge is seen"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.xfer_rdata"]
reason = "read-data hold, loaded before the acknowledge rises and held until the next access"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"
