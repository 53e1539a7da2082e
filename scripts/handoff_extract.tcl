# ==============================================================================
# handoff_extract.tcl
# Parasitics of the routed block for the hand-off
# ==============================================================================

# Standard cells first, since the first library sets the time unit
foreach lib [concat $::env(LIBS) $::env(SRAM_LIBS)] {
  read_liberty $lib
}

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(STD_LEFS) $::env(SRAM_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)

# Sign-off's rules and via resistances. The rules hold one model, so the
# same extraction serves every corner.
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF)
