# ==============================================================================
# write_netlist.tcl
# Verilog netlist of a layout database
# ==============================================================================

read_db $::env(DB)

# Taps and fillers carry no signal
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST)
