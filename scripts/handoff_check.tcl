# ==============================================================================
# handoff_check.tcl
# Port slacks of the flat block or of its views
# ==============================================================================

foreach lib [concat $::env(LIBS) $::env(SRAM_LIBS)] {
  read_liberty $lib
}

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(STD_LEFS) $::env(SRAM_LEFS)] {
  read_lef $lef
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

if {$::env(VIEW) eq "flat"} {
  read_verilog $::env(NETLIST)
  link_design tmo
  read_spef $::env(SPEF)
} else {
  read_lef $::env(MACRO_LEF)
  read_liberty $::env(MACRO_LIBERTY)
  read_verilog $::env(TOP)
  link_design tmo_top
}

# The top's derates apply to the model's delay arcs as to any cell's. The
# block's own constraints serve too, with the tree built.
set ::clock_tree_built 1
read_sdc $::env(SDC)

# ------------------------------------------------------------------------------
# Slacks by port
# ------------------------------------------------------------------------------

# A port held by case analysis or joined to nothing inside has no path
proc timed {port} {
  if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} {
    return 0
  }
  set net [get_nets -quiet [get_full_name $port]]
  expr {$net ne "" && [llength [get_pins -quiet -of_objects $net]] > 0}
}

proc slack {port side} {
  if {![timed $port]} {
    return none
  }
  set value [get_property $port slack_$side]
  if {$value eq "" || abs($value) > 1e20} {
    return none
  }
  format %.2f $value
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

set out [open $::env(OUT) w]
foreach port [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} [get_ports *]] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  puts $out [join [list $name [get_property $port direction] [slack $port max] [slack $port min]] \t]
}
close $out
