# ==============================================================================
# macros.tcl
# SRAM placement along the data flow
# ==============================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]
set micron [$block getDbUnitsPerMicron]
set x0 [expr {[$core xMin] / double($micron)}]
set y0 [expr {[$core yMin] / double($micron)}]
set x1 [expr {[$core xMax] / double($micron)}]
set y1 [expr {[$core yMax] / double($micron)}]
set centre [expr {($x0 + $x1) / 2.0}]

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

# Every SRAM has its pins on the left edge: MY turns them east, R0 keeps them west.
# None is rotated, so their M4 supply stripes cross the M5 straps.

# Header cache in the north-west corner, facing the read logic
set hdr [find_sram u_hdr_cache]
place_sram $hdr $x0 [expr {$y1 - [height $hdr]}] MY

# Staging buffers in the north-east, facing each other across the write channel
set channel 20.0
set stage0 [find_sram u_stage0]
set stage1 [find_sram u_stage1]
set stage0_x [expr {$x1 - [width $stage0]}]
place_sram $stage0 $stage0_x [expr {$y1 - [height $stage0]}] R0
place_sram $stage1 [expr {$stage0_x - $channel - [width $stage1]}] [expr {$y1 - [height $stage1]}] MY

# Histogram and curve on the south edge, facing each other across the statistics
set gap 40.0
set hist  [find_sram u_hist]
set curve [find_sram u_curve]
set hist_x [expr {$centre - $gap / 2.0 - [width $hist]}]
place_sram $hist  $hist_x $y0 MY
place_sram $curve [expr {$centre + $gap / 2.0}] $y0 R0

# PQ tables stacked against the back of the histogram, facing the conversion
# logic. They stand 50 nm off the histogram, so the snap to the M5 tracks can't
# make them overlap, and 10 M4 tracks apart, since the top pin of a table has
# no room for its wire against the supply stripe of the table above.
set hist_left [expr {[[$hist getBBox] xMin] / double([$block getDbUnitsPerMicron])}]
set y $y0
foreach wrapper {u_pq_lut0 u_pq_lut1 u_pq_lut2} {
  set lut [find_sram $wrapper]
  place_sram $lut [expr {$hist_left - 0.05 - [width $lut]}] $y R0
  set y [expr {$y + [height $lut] + 0.48}]
}
