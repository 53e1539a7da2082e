# ==============================================================================
# synth.tcl
# Synthesis of the tmo block with gatesyn
# ==============================================================================

# Words: RTL folder, constraints, netlist, stages folder, reports folder
lassign $argv rtl_dir sdc netlist stages reports
file mkdir $stages $reports

set_thread_count 8

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# Standard cells first, since the first library sets the units (ps, fF)
read_liberty -dont_use $::env(DONT_USE_CELLS) {*}$::env(STD_LIBS) {*}$::env(SRAM_LIBS)
read_lef {*}$::env(TECH_LEF) {*}$::env(STD_LEFS) {*}$::env(SRAM_LEFS)

# Each constant port gets a tie cell of its own, so scan outputs can be stitched apart
set_tie_cells -per_port -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

read_rtl -top tmo [lsort [glob $rtl_dir/*.v]]

# Registers keep the names and count of the RTL, and never hold a complement
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $sdc

# Clock gates stay, also those whose enable is always on
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
set_dont_touch $clock_gates
puts "Clock gates kept: [llength $clock_gates]"

# Synchronizers keep their form, so the reset bypass stays a multiplexer that a
# constant test_mode shuts in timing, and no logic joins a synchronizer's flops
set synchronizers [get_cells -hierarchical *_sync]
set_dont_touch $synchronizers
puts "Synchronizers kept: [lmap cell $synchronizers { get_full_name $cell }]"

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------

synthesize -stages $stages

report_results
report_results > $reports/results.txt
report_cell_usage -flat > $reports/cells.txt
report_estimate -path_count 4 > $reports/estimate.txt
report_checks -path_count 20 > $reports/paths.txt

write_netlist $netlist
