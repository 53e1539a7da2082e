# ==============================================================================
# handoff_arrival.tcl
# Clock arrivals behind the port budgets at one corner
# ==============================================================================

# One corner a session, as the block was signed off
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

set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS)

# ------------------------------------------------------------------------------
# Reference register of each clock
# ------------------------------------------------------------------------------

proc captured {command} {
  sta::redirect_string_begin
  eval $command
  sta::redirect_string_end
}

set out [open $::env(OUT) w]
foreach clock [lsort [lmap one [all_clocks] { get_name $one }]] {
  set reference [dict get [at_mean_arrival $clock] -reference_pin]
  set text [captured [list report_arrival -digits 3 $reference]]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rise arrival of $clock at [get_full_name $reference]"
  }
  puts $out [join [list $clock [get_full_name $reference] \
    [format %.1f [mean_clock_arrival $clock]] [format %.1f $early] [format %.1f $late]] \t]
}
close $out
