# ==============================================================================
# check_placed.tcl
# Placed design against its constraints, SRAMs and supplies
# ==============================================================================

foreach lib [concat $::env(STD_LIBS) $::env(SRAM_LIBS)] {
  read_liberty $lib
}
read_db $::env(DB)

set faults {}
proc fault {text} {
  global faults
  lappend faults $text
  puts "FAULT: $text"
}

# ------------------------------------------------------------------------------
# Constraints that match nothing
# ------------------------------------------------------------------------------

# Each query of the constraints must find something, unless it says -quiet
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$query ::unchecked_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set found [::unchecked_QUERY {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      fault "constraint matches nothing: QUERY $args"
    }
    return $found
  }]
}
read_sdc $::env(SDC)
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$query {}
  rename ::unchecked_$query ::$query
}

# ------------------------------------------------------------------------------
# Unconstrained endpoints
# ------------------------------------------------------------------------------

set report [file join [file dirname $::env(DB)] check_setup.txt]
check_setup -verbose -unconstrained_endpoints > $report
set stream [open $report]
foreach line [split [read $stream] \n] {
  if {[regexp {^\s+(\S+)$} $line -> endpoint]} {
    # The first stage of a domain reset synchronizer samples its reset port,
    # whose only bound is the set_max_delay from that port. check_setup takes
    # a path from a port without input delay as unconstrained.
    if {[regexp {^u_(core|reg)_rst_sync\.meta\S*/D$} $endpoint]} {
      continue
    }
    fault "unconstrained endpoint: $endpoint"
  }
}
close $stream

# ------------------------------------------------------------------------------
# SRAM placement
# ------------------------------------------------------------------------------

set block  [ord::get_db_block]
set core   [$block getCoreArea]
set grid   [[ord::get_db_tech] getManufacturingGrid]

proc inside {box outer} {
  expr {[$box xMin] >= [$outer xMin] && [$box yMin] >= [$outer yMin]
        && [$box xMax] <= [$outer xMax] && [$box yMax] <= [$outer yMax]}
}

proc overlap {a b} {
  expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  }
}
foreach inst $srams {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fault "$name is not fixed in place ([$inst getPlacementStatus])"
  }
  if {![inside $box $core]} {
    fault "$name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    fault "$name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    fault "$name is rotated ([$inst getOrient])"
  }
  foreach other $srams {
    if {$other ne $inst && [$other getName] > $name && [overlap $box [$other getBBox]]} {
      fault "$name overlaps [$other getName]"
    }
  }
}
# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

# Every supply pin on its net, and every net joined to the grid
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    set type [[$pin getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$pin getNet] eq "NULL"} {
      fault "supply pin [$inst getName]/[[$pin getMTerm] getName] is unconnected"
    }
  }
}

# Cells are not yet on their rows, so the grid is judged as at the floorplan.
# The platform gives M8 and M9 no resistance, which the grid check needs.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach net {VDD VSS} {
  if {[catch {check_power_grid -floorplanning -net $net} message]} {
    fault "supply $net: $message"
  }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {[llength $faults]} {
  puts "CHECK FAILED: [llength $faults] faults"
  exit 1
}
puts "CHECK PASSED"
