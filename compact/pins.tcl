# ==============================================================================
# pins.tcl
# Pins of the compact outline in release 1.2's order on each edge
# ==============================================================================

# Each signal pin keeps its edge, layer and shape from release 1.2's abstract.
# Along its edge it moves in proportion to the edge's length, onto the nearest
# track of its layer, and at least two tracks from the pin before it, so the
# order along every edge stays that of release 1.2.

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# ------------------------------------------------------------------------------
# Pins of release 1.2
# ------------------------------------------------------------------------------

# One rectangle on one layer a signal pin, in microns from the origin
set channel [open $::env(RELEASE_LEF)]
set text [read $channel]
close $channel
if {![regexp {\n\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $text -> old_width old_height]} {
  utl::error FLW 930 "[file tail $::env(RELEASE_LEF)] gives no size."
}
set shapes {}
set pin ""
foreach line [split $text \n] {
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

# Edge of a shape of the old outline, and its centre along that edge
proc edge_of {x1 y1 x2 y2 width height} {
  set near 0.001
  if {$y2 >= $height - $near} {
    return [list north [expr {($x1 + $x2) / 2.0}]]
  } elseif {$y1 <= $near} {
    return [list south [expr {($x1 + $x2) / 2.0}]]
  } elseif {$x1 <= $near} {
    return [list west [expr {($y1 + $y2) / 2.0}]]
  } elseif {$x2 >= $width - $near} {
    return [list east [expr {($y1 + $y2) / 2.0}]]
  }
  return {}
}

set edges {north {} south {} west {} east {}}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $shapes $name] || [llength [dict get $shapes $name]] != 1} {
    utl::error FLW 931 "Release 1.2's abstract has no single shape for pin $name."
  }
  lassign [lindex [dict get $shapes $name] 0] layer x1 y1 x2 y2
  set place [edge_of $x1 $y1 $x2 $y2 $old_width $old_height]
  if {![llength $place]} {
    utl::error FLW 932 "Pin $name of release 1.2 is on no edge."
  }
  lassign $place edge along
  dict lappend edges $edge [list $along $name $layer [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
}

# ------------------------------------------------------------------------------
# Pins on the new outline
# ------------------------------------------------------------------------------

set new_width  [expr {[$die dx] / double($dbu)}]
set new_height [expr {[$die dy] / double($dbu)}]

# Each edge is laid out in two halves, split at its middle, so that no pin
# crosses to the other half of its edge when its neighbours push it on
proc spread_pins {pins low high first step} {
  set centres {}
  set last -1e9
  foreach pin $pins {
    set index  [expr {round(double([lindex $pin 0] - $first) / $step)}]
    set centre [expr {max($first + $index * $step, $last + 2 * $step, $low)}]
    lappend centres $centre
    set last $centre
  }
  set next 1e18
  for {set i [expr {[llength $centres] - 1}]} {$i >= 0} {incr i -1} {
    set limit [expr {min($next - 2 * $step, $high)}]
    set centre [lindex $centres $i]
    if {$centre > $limit} {
      set centre [expr {$first + int(floor(double($limit - $first) / $step)) * $step}]
      lset centres $i $centre
    }
    set next $centre
  }
  if {[llength $centres] && [lindex $centres 0] < $low} {
    return {}
  }
  return $centres
}

set placed 0
foreach edge {north south west east} {
  set pins [lsort -real -index 0 [dict get $edges $edge]]
  if {![llength $pins]} {
    continue
  }
  set horizontal [expr {$edge in {north south}}]
  set old_length [expr {$horizontal ? $old_width : $old_height}]
  set new_length [expr {$horizontal ? $new_width : $new_height}]
  set layer [$tech findLayer [lindex $pins 0 2]]
  set grid  [$block findTrackGrid $layer]
  set tracks [expr {$horizontal ? [$grid getGridX] : [$grid getGridY]}]
  set first [lindex $tracks 0]
  set step  [expr {[lindex $tracks 1] - $first}]

  # Release 1.2 keeps its pins this far from the corners
  set margin [expr {round(min([lindex $pins 0 0], $old_length - [lindex $pins end 0]) * $dbu)}]
  set middle [expr {round($new_length * $dbu / 2.0)}]

  # Positions scaled to the new edge, in database units
  set lower {}
  set upper {}
  foreach pin $pins {
    set scaled [expr {round([lindex $pin 0] * $new_length / $old_length * $dbu)}]
    if {[lindex $pin 0] < $old_length / 2.0} {
      lappend lower [lreplace $pin 0 0 $scaled]
    } else {
      lappend upper [lreplace $pin 0 0 $scaled]
    }
  }
  set centres [concat \
    [spread_pins $lower $margin [expr {$middle - 1}] $first $step] \
    [spread_pins $upper [expr {$middle + 1}] [expr {round($new_length * $dbu) - $margin}] $first $step]]
  if {[llength $centres] != [llength $pins]} {
    utl::error FLW 933 "The [llength $pins] pins of the $edge edge do not fit on it."
  }

  foreach pin $pins centre $centres {
    lassign $pin along name layer_name dx dy
    set bterm [$block findBTerm $name]
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set half_x [expr {round($dx * $dbu / 2.0)}]
    set half_y [expr {round($dy * $dbu / 2.0)}]
    set depth_x [expr {round($dx * $dbu)}]
    set depth_y [expr {round($dy * $dbu)}]
    switch $edge {
      north { set box [list [expr {$centre - $half_x}] [expr {[$die yMax] - $depth_y}] [expr {$centre + $half_x}] [$die yMax]] }
      south { set box [list [expr {$centre - $half_x}] [$die yMin] [expr {$centre + $half_x}] [expr {[$die yMin] + $depth_y}]] }
      west  { set box [list [$die xMin] [expr {$centre - $half_y}] [expr {[$die xMin] + $depth_x}] [expr {$centre + $half_y}]] }
      east  { set box [list [expr {[$die xMax] - $depth_x}] [expr {$centre - $half_y}] [$die xMax] [expr {$centre + $half_y}]] }
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer_name] {*}[lmap value $box {expr {int($value)}}]
    $bpin setPlacementStatus PLACED
    incr placed
  }
  utl::info FLW 934 [format "%d pins on the %s edge, %.3f to %.3f um." [llength $pins] $edge \
    [expr {[lindex $centres 0] / double($dbu)}] [expr {[lindex $centres end] / double($dbu)}]]
}
utl::info FLW 935 "Placed $placed pins in the order of [file tail $::env(RELEASE_LEF)]."
