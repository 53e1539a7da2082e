# ==============================================================================
# handoff_model.tcl
# Liberty timing model of the routed block at one corner
# ==============================================================================

# One corner a session, so that no other corner's delays reach the model
foreach lib [concat $::env(LIBS) $::env(SRAM_LIBS)] {
  read_liberty $lib
}

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(STD_LEFS) $::env(SRAM_LEFS)] {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design tmo
read_spef $::env(SPEF)

# Constraints without drivers on the ports: a driver would add its own
# delay to every arc, and the top's driver counts again
read_sdc $::env(SDC)

# Timer settings of the model's writer, from the make include
source $::env(MODEL_SETTINGS)

write_timing_model -library_name tmo_$::env(CORNER) -cell_name tmo $::env(LIBERTY)
