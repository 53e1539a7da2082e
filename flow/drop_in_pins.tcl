# ==============================================================================
# drop_in_pins.tcl
# Pins placed as in the committed abstract
# ==============================================================================

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Pin shapes of the abstract
# ------------------------------------------------------------------------------

# Each signal pin has one rectangle on one layer, in microns from the origin
set channel [open $::env(DROP_IN_LEF)]
set shapes {}
set pin ""
set layer ""
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
    set pin $name
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
    set pin ""
  } elseif {$pin ne "" && [regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
    set layer $name
  } elseif {$pin ne "" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2]} {
    dict lappend shapes $pin [list $layer $x1 $y1 $x2 $y2]
  }
}
close $channel

# ------------------------------------------------------------------------------
# Signal pins
# ------------------------------------------------------------------------------

# Supply pins come from the grid, which the same script builds on the same outline
set placed 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $shapes $name] || [llength [dict get $shapes $name]] != 1} {
    utl::error FLW 920 "The abstract has no single shape for pin $name."
  }
  lassign [lindex [dict get $shapes $name] 0] layer x1 y1 x2 y2
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  $bpin setPlacementStatus PLACED
  incr placed
}

set signals [expr {[dict size $shapes] - [llength [lsearch -all -regexp [dict keys $shapes] {^(VDD|VSS)$}]]}]
if {$placed != $signals} {
  utl::error FLW 921 "Placed $placed pins, where the abstract has $signals signal pins."
}
utl::info FLW 922 "Placed $placed pins as in [file tail $::env(DROP_IN_LEF)]."
