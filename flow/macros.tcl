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

source [file dirname [info script]]/sram_place.tcl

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
