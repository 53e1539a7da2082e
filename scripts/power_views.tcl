# ==============================================================================
# power_views.tcl
# Netlist, DEF and parasitics of a layout for power
# ==============================================================================

read_db $::env(DB)

# Taps and fillers carry no signal
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST)
write_def $::env(DEF)

# ------------------------------------------------------------------------------
# Parasitics at TT
# ------------------------------------------------------------------------------

foreach lib [concat $::env(TT_LIBS) $::env(SRAM_LIBS)] {
    read_liberty $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl

# A placed design has no wires yet, so its parasitics come from the
# placement's Steiner trees; a routed one is extracted.
if {$::env(PARASITICS) eq "placement"} {
    estimate_parasitics -placement -spef_file $::env(SPEF)
} else {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::env(SPEF)
}
