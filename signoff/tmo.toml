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
