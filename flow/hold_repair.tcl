# ==============================================================================
# hold_repair.tcl
# Hold repair of a routed layout at its extraction
# ==============================================================================

# The flow repairs hold at global route on its estimate, and a few input
# paths lose up to 9 ps from that estimate to extraction (run 028). The last
# misses are mended here, on the routed database with the flow's own
# extraction, and only the nets that change are routed again.

read_db $::env(BASE_DB)
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Timing at both corners
# ------------------------------------------------------------------------------

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_sdc $::env(SDC)

# The flow's list, which the repair would otherwise not know: HB1xp67 hold
# buffers on SRAM write data were 100 ps over the slew limit at SS
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FINAL_PRE_TCL)
read_spef -corner slow $::env(SPEF)
read_spef -corner fast $::env(SPEF)

report_worst_slack -min -digits 2
report_worst_slack -max -digits 2
puts "hold violations before: [sta::endpoint_violation_count min]"

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

set before {}
set fill {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  dict set before [$inst getName] [list [$inst getLocation] $master]
  if {[string match FILLER_* [$inst getName]]} {
    lappend fill $master
  }
}
set fill [lsort -unique $fill]

set_routing_layers -signal M2-M7 -clock M4-M7
remove_fillers
global_route -start_incremental

# With the flow's repair arguments, only the ends that miss the margin are
# padded
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0 -verbose {*}$::env(HOLD_REPAIR_ARGS)
detailed_placement
check_placement
report_worst_slack -min -digits 2
report_worst_slack -max -digits 2

# Every net of a new, moved or resized cell is routed again
set changed {}
set added 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  if {[dict exists $before $name]} {
    incr moved
  } else {
    incr added
  }
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set changed [$net getName] $net
    }
  }
}
foreach net [dict values $changed] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "cells added $added, moved or resized $moved, nets routed again [dict size $changed]"

global_route -end_incremental
detailed_route -output_drc $::env(DRC_REPORT) -droute_end_iter 64 -verbose 1
foreach net [dict values $changed] {
  if {[$net getWire] eq "NULL"} {
    error "net [$net getName] is not routed"
  }
}

filler_placement $fill
global_connect
write_db $::env(ECO_DB)
