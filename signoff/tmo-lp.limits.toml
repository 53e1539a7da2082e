# ------------------------------------------------------------------------------
# tmo-lp.limits.toml
# Sign-off limits of the tmo block with gated SRAM clocks
# ------------------------------------------------------------------------------

# The 1.1 GHz block's limits on the same outline, with every SRAM clock pin
# clocked only on its accesses and a ceiling on the whole-block power of the
# workload

kind  = "block"
kit   = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# IR analysis load of each SRAM
[power]
macro_mw.fakeram_256x64      = 5.0
macro_mw.fakeram7_64x28      = 5.0
macro_mw.fakeregfile_128x64  = 5.0
macro_mw.fakeram7_256x32     = 5.0
macro_mw.fakeram_256x128     = 5.0

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "clk_reg"
modes          = ["func"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.150]

# Scan shift runs both clocks at 200 MHz
[[timing.clock]]
name           = "clk_core"
modes          = ["shift"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "clk_reg"
modes          = ["shift"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.150]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# AXI4 master
[[timing.port]]
name      = "m_axi_*"
modes     = ["func"]
input_ns  = [0.0, 0.590]
output_ns = [0.0, 0.590]
against   = "mean"

# Frame descriptor
[[timing.port]]
name      = "desc_*"
modes     = ["func"]
input_ns  = [0.0, 0.410]
output_ns = [0.0, 0.410]
against   = "mean"

# Frame-done interrupt
[[timing.port]]
name      = "irq_*"
modes     = ["func"]
output_ns = [0.0, 0.410]
against   = "mean"

# Register port
[[timing.port]]
name      = "reg_*"
modes     = ["func"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]
against   = "mean"

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

# Sustained throughput, one pixel per core cycle
[[goal]]
figure = "bench_pixels_per_kcycle"
min    = 990

# Outline at RTL freeze: a 3:2 core at 54% starting utilization
# (core 187.6 x 124.7 um, die 191.7 x 129.1 um)
[[goal]]
figure = "die_area_um2"
max    = 24760

# Whole-block power of the workload at TT, SRAM views and the SRAM load
# included (77.95 mW with ungated SRAM clocks)
[[goal]]
figure = "power_mw"
max    = 63.0
