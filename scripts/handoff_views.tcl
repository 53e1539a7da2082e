# ==============================================================================
# handoff_views.tcl
# Abstract, netlists and DEF of the signed-off database
# ==============================================================================

read_db $::env(DB)

# Every layer that the block uses is closed over the whole outline, so the
# top routes over it on none of them and joins the supply on the M9 pins
write_abstract_lef -bloat_occupied_layers $::env(LEF)

# Netlists with and without the physical cells
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST)
write_verilog -include_pwr_gnd $::env(PHYSICAL_NETLIST)

# DEF for the extraction
write_def $::env(DEF)
