# ==============================================================================
# sram_place.tcl
# Procedures that find and place the SRAMs, shared by the macro scripts of
# every outline
# ==============================================================================

# The one macro instance whose name ends in the wrapper's path
proc find_sram {wrapper} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "*$wrapper.u_macro" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 901 "Expected one SRAM under $wrapper, found [llength $found]."
  }
  return [lindex $found 0]
}

proc width {inst} {
  expr {[[$inst getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc height {inst} {
  expr {[[$inst getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# Centre of the pins across the edge, from the macro's own origin
proc pin_centre {inst} {
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    return [expr {([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
  }
}

# The pins land on M4 tracks, so a macro moves down to the next track, never
# out of the core. Across the edge each pin sits midway between two M5 tracks.
# With an M5 track through a pin or just inside it, the router drops its via
# there and breaks the spacing to the macro's obstruction (115 markers at the
# register file, none with the pins midway).
proc place_sram {inst x y orientation} {
  set block  [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set pitch [expr {[[[ord::get_db_tech] findLayer M4] getPitch] / double($micron)}]
  set y [expr {floor($y / $pitch + 1e-6) * $pitch}]

  set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridX]
  set step   [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  set left   [expr {round($x * $micron)}]
  set centre [expr {round([pin_centre $inst] * $micron)}]
  set pin_x  [expr {$orientation eq "MY" ? $left + [[$inst getMaster] getWidth] - $centre : $left + $centre}]
  set offset [expr {($pin_x - [lindex $tracks 0] - $step / 2) % $step}]
  set left   [expr {$offset < $step / 2 ? $left - $offset : $left + $step - $offset}]
  set core [$block getCoreArea]
  if {$left < [$core xMin]} {
    incr left $step
  } elseif {$left + [[$inst getMaster] getWidth] > [$core xMax]} {
    incr left -$step
  }

  place_macro -macro_name [$inst getName] -location [list [expr {$left / double($micron)}] $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}
