# ==============================================================================
# tmo_shift.sdc
# Scan shift mode constraints of the tmo block
# ==============================================================================

# Written by make handoff from constraints/tmo_shift.sdc and 6_final.odb, sha256 6ec7689214905af4.
# It needs no helper: the port delays are plain values, derived below.

# Times in ps, capacitances in fF

# ------------------------------------------------------------------------------
# Speed grade
# ------------------------------------------------------------------------------

# The functional core period in ps comes from the grade's make and sign-off
# settings. The AXI4 budget is 65% of it, and the descriptor, interrupt and
# functional scan budgets 45%, as each grade's specification rounds them.
set core_period 909
set axi_budget  590
set side_budget 410

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk_core -period 5000 [get_ports clk_core]
create_clock -name clk_reg  -period 5000 [get_ports clk_reg]

set_clock_uncertainty -setup 27  [get_clocks clk_core]
set_clock_uncertainty -setup 150 [get_clocks clk_reg]
set_clock_uncertainty -hold  8   [get_clocks {clk_core clk_reg}]

# The clock tree is built
set_propagated_clock [all_clocks]

# A 3% supply drop moves an 80 ps clock edge by 3 ps, the share of the hold
# uncertainty that is left for supply noise
set_max_transition 80 -clock_path [all_clocks]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Scan shift: every clock gate open through its test enable, reset synchronizers bypassed
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views are typical only, so their arcs carry twice the margin
set sram_cells [get_lib_cells {*/fakeram_* */fakeram7_* */fakeregfile_*}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ------------------------------------------------------------------------------
# Ports by interface
# ------------------------------------------------------------------------------

set clock_ports     [get_ports {clk_core clk_reg}]
set reset_ports     [get_ports {rst_core_n rst_reg_n}]
set axi_read_in     [get_ports {m_axi_arready m_axi_rvalid m_axi_rdata[*] m_axi_rresp[*] m_axi_rlast}]
set axi_read_out    [get_ports {m_axi_arvalid m_axi_araddr[*] m_axi_arlen[*] m_axi_rready}]
set axi_write_in    [get_ports {m_axi_awready m_axi_wready m_axi_bvalid m_axi_bresp[*]}]
set axi_write_out   [get_ports {m_axi_awvalid m_axi_awaddr[*] m_axi_awlen[*] m_axi_wvalid m_axi_wdata[*] m_axi_wstrb[*] m_axi_wlast m_axi_bready}]
set desc_in         [get_ports {desc_valid desc_data[*]}]
set desc_out        [get_ports desc_ready]
set irq_out         [get_ports irq_frame_done]
set reg_in          [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_out         [get_ports {reg_ack reg_rdata[*]}]
set scan_core_in    [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_core_out   [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set scan_reg_in     [get_ports {scan_in[7]}]
set scan_reg_out    [get_ports {scan_out[7]}]
set test_ports      [get_ports {scan_en test_mode}]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

# As in functional mode
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y $clock_ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [concat $axi_read_in $axi_write_in]
set_load 10 [concat $axi_read_out $axi_write_out]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [concat $desc_in $reg_in]
set_load 5 [concat $desc_out $irq_out $reg_out]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [concat $reset_ports $test_ports $scan_core_in $scan_reg_in]
set_load 5 [concat $scan_core_out $scan_reg_out]

# ------------------------------------------------------------------------------
# Port budgets against the mean clock arrival
# ------------------------------------------------------------------------------

# Port delays count from the clock's arrival at the register nearest its mean
# arrival, which sign-off chose at each corner. The arrivals were read on the
# routed block with its extracted parasitics, one corner at a time, in ps.
# Each -max value adds the late arrival at SS to the budget and each -min
# value the early arrival at FF, and output delays subtract them, so that
# setup at SS and hold at FF are timed as at sign-off. Elsewhere (setup at
# FF and TT, hold at SS and TT) input delays are pessimistic and output
# delays optimistic by the difference between the arrivals, at most
# 187.8 ps. The block's own constraints time those exactly. A path
# under set_max_delay -ignore_clock_latency that ends at an output (from
# rst_core_n) loses the reference arrival at sign-off and keeps it here, so
# it gets the late arrival at SS more.
#
#   Clock     Corner    Mean   Early    Late  Reference register
#   clk_core  SS       316.1   290.8   341.5  u_fetch.gen_slot[9].beat[120]$_DFF_P_/CLK
#   clk_reg   SS       103.4    93.7   113.1  u_regport.xfer_wdata[16]$_DFF_P_/CLK
#   clk_core  TT       221.0   203.4   238.5  u_fetch.gen_slot[15].beat[86]$_DFF_P_/CLK
#   clk_reg   TT        72.0    65.1    78.8  u_regport.rdata_hold[15]$_DFF_P_/CLK
#   clk_core  FF       167.4   153.7   181.2  g_lane[1].u_lane.field_width[1]$_DFF_P_/CLK
#   clk_reg   FF        54.4    49.8    59.1  u_regport.xfer_addr[4]$_DFF_P_/CLK

# Scan chains: the tester takes 40% of the shift period on each side
set_input_delay  -clock clk_core -max 2341.5  $scan_core_in
set_input_delay  -clock clk_core -min 153.7   $scan_core_in
set_output_delay -clock clk_core -max 1658.5  $scan_core_out
set_output_delay -clock clk_core -min -153.7  $scan_core_out
set_input_delay  -clock clk_reg  -max 2113.1  $scan_reg_in
set_input_delay  -clock clk_reg  -min 49.8    $scan_reg_in
set_output_delay -clock clk_reg  -max 1886.9  $scan_reg_out
set_output_delay -clock clk_reg  -min -49.8   $scan_reg_out

# Functional ports keep their functional budgets
set_input_delay  -clock clk_core -max 931.5   [concat $axi_read_in $axi_write_in]
set_input_delay  -clock clk_core -min 153.7   [concat $axi_read_in $axi_write_in]
set_output_delay -clock clk_core -max 248.5   [concat $axi_read_out $axi_write_out]
set_output_delay -clock clk_core -min -153.7  [concat $axi_read_out $axi_write_out]
set_input_delay  -clock clk_core -max 751.5   $desc_in
set_input_delay  -clock clk_core -min 153.7   $desc_in
set_output_delay -clock clk_core -max 68.5    [concat $desc_out $irq_out]
set_output_delay -clock clk_core -min -153.7  [concat $desc_out $irq_out]
set_input_delay  -clock clk_reg  -max 2613.1  $reg_in
set_input_delay  -clock clk_reg  -min 49.8    $reg_in
set_output_delay -clock clk_reg  -max 2386.9  $reg_out
set_output_delay -clock clk_reg  -min -49.8   $reg_out

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------

# Each chain stays within one clock. The functional crossings keep their bound of
# one core period, since the synchronizers still sit between the domains.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]

# The same bound into the register domain
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]

# The clocks are asynchronous, so a hold check between them has no meaning
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]

# The same holds in the other direction
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]

# ------------------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------------------

# With the synchronizers bypassed the core reset reaches its registers directly;
# it is held still during shift, so one shift period bounds it.
set_max_delay 5000 -ignore_clock_latency -from [get_ports rst_core_n]

# An asynchronous input has no hold relation to the core clock
set_false_path -hold -from [get_ports rst_core_n]

# The register reset likewise
set_max_delay 5000 -ignore_clock_latency -from [get_ports rst_reg_n]

# Nor has the register reset a hold relation to its clock
set_false_path -hold -from [get_ports rst_reg_n]
