# ------------------------------------------------------------------------------
# tmo_block.toml
# Implementation settings that every outline and grade shares
# ------------------------------------------------------------------------------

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

# Scan ports: the chains' end flops drive scan_out in func too, within the
# budgets of the grade's settings
[[timing.port]]
name   = "scan_in*"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name    = "scan_out*"
load_ff = 5

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# The register port keeps its budget in shift. The core-clock ports keep
# theirs too, which the grade's settings give.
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
reason = "held stable from before the request rises until the acknowledge is seen, and kept through a register reset while the core can still copy them"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.xfer_rdata"]
reason = "read-data hold, loaded before the acknowledge rises and held until the next access"

# ------------------------------------------------------------------------------
# Power run
# ------------------------------------------------------------------------------

# Power over the frames of the grade's workload run, first descriptor to last
# frame done. The supply feed points follow the outline and stand in its own
# file.
[power]
from_ns  = "power_start_ns"
to_ns    = "power_end_ns"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["m_axi_arlen[2]", "m_axi_arlen[3]", "m_axi_arlen[4]", "m_axi_arlen[5]",
          "m_axi_arlen[6]", "m_axi_arlen[7]", "m_axi_awlen", "m_axi_wstrb",
          "m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]",
          "m_axi_awaddr[4]", "m_axi_awaddr[5]", "m_axi_awaddr[6]", "m_axi_awaddr[7]",
          "m_axi_awaddr[8]", "m_axi_awaddr[9]"]
reason = "read bursts are at most 4 beats, raster bursts are 64 full beats at 1 KB boundaries"

[[allow]]
what   = "unread_input"
names  = ["desc_data[120]", "desc_data[121]", "desc_data[122]", "desc_data[123]",
          "desc_data[124]", "desc_data[125]", "desc_data[126]", "desc_data[127]",
          "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "reserved descriptor bits are ignored, and no register holds bits 31:28"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"
