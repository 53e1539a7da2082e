# ==============================================================================
# eq_netlist.tcl
# Netlist of a flow database for the equivalence check
# ==============================================================================

read_db $::env(DB)

# The scan outputs leave this copy, as they leave the reference, whose RTL ties them low
set block [ord::get_db_block]
foreach port [$block getBTerms] {
  if {[string match scan_out* [$port getName]]} {
    odb::dbBTerm_destroy $port
  }
}

# Taps have no function
write_verilog -remove_cells {TAPCELL*} $::env(NETLIST)
