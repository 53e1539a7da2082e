# ==============================================================================
# path_timing.tcl
# Timing of the stage 1 gate enable of tmo_pq
# ==============================================================================

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(STD_LEFS) $::env(SRAM_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)

# ------------------------------------------------------------------------------
# Parasitics and constraints
# ------------------------------------------------------------------------------

source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF)
read_spef $::env(SPEF)
read_sdc constraints/tmo_func.sdc
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Enable of the gate, and the nets of its take and enter terms
# ------------------------------------------------------------------------------

set enable [get_pins u_pq.u_stage_1_gate.u_icg/ENA]
set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $enable] -filter "direction == output"]]

puts "corner $::env(CORNER)"
foreach pin [get_pins -of_objects $driver -filter "direction == input"] {
  puts "enable input [get_full_name $pin] on [get_full_name [get_nets -of_objects $pin]]"
}

# The worst path through each input of the enable OR, and the whole enable
report_checks -path_delay max -to $enable -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -to $enable -format full_clock_expanded -digits 1
foreach pin [get_pins -of_objects $driver -filter "direction == input"] {
  report_checks -path_delay max -through $pin -to $enable -digits 1
  report_checks -path_delay min -through $pin -to $enable -digits 1
}
