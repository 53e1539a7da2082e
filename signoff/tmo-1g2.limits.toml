# ------------------------------------------------------------------------------
# tmo-1g2.limits.toml
# Sign-off limits of the 1.2 GHz speed grade of the tmo block
# ------------------------------------------------------------------------------

# The 1.1 GHz block's limits with the core clock at 1.2 GHz (833 ps, rounded
# down), the core-clock port budgets kept at the same share of the period
# (65% and 45%, rounded up), the SRAM load for the drop scaled with the clock
# (5 mW at 1.1 GHz, 5.5 mW at 1.2 GHz), and the throughput that a 4K144 frame
# needs. Outline, layers, drop limit, scan shift and register clock are those
# of the 1.1 GHz block.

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
macro_mw.fakeram_256x64      = 5.5
macro_mw.fakeram7_64x28      = 5.5
macro_mw.fakeregfile_128x64  = 5.5
macro_mw.fakeram7_256x32     = 5.5
macro_mw.fakeram_256x128     = 5.5

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 0.833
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

# AXI4 master, 65% of the core period
[[timing.port]]
name      = "m_axi_*"
modes     = ["func"]
input_ns  = [0.0, 0.542]
output_ns = [0.0, 0.542]
against   = "mean"

# Frame descriptor, 45% of the core period
[[timing.port]]
name      = "desc_*"
modes     = ["func"]
input_ns  = [0.0, 0.375]
output_ns = [0.0, 0.375]
against   = "mean"

# Frame-done interrupt, 45% of the core period
[[timing.port]]
name      = "irq_*"
modes     = ["func"]
output_ns = [0.0, 0.375]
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

# Sustained throughput for 4K144: 8,294,400 pixels in the 8,333,333 cycles of
# a frame at 1.2 GHz, less the curve build's 8,192 cycles between frames
[[goal]]
figure = "bench_pixels_per_kcycle"
min    = 997

# The outline of the 1.1 GHz block, so that the SoC floorplan takes either
# grade (die 191.7 x 129.1 um)
[[goal]]
figure = "die_area_um2"
max    = 24760
