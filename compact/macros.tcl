# ==============================================================================
# macros.tcl
# SRAM placement of the compact outline, along the data flow
# ==============================================================================

# The U of release 1.2: every SRAM on the same edge, in the same order and
# orientation. The compact core is 16.9 um narrower, so the south pair moves
# west until the channel between u_curve and u_stage1 is as wide as the
# staging channel, and the PQ tables sit between a VSS and a VDD bump.

set block [ord::get_db_block]
set core  [$block getCoreArea]
set micron [$block getDbUnitsPerMicron]
set x0 [expr {[$core xMin] / double($micron)}]
set y0 [expr {[$core yMin] / double($micron)}]
set x1 [expr {[$core xMax] / double($micron)}]
set y1 [expr {[$core yMax] / double($micron)}]

source [file dirname [info script]]/../flow/sram_place.tcl

# Rows stop this far short of every SRAM
set keepout [expr {max($::env(MACRO_ROWS_HALO_X), $::env(MACRO_ROWS_HALO_Y))}]

# Channel of rows between the keep-outs of u_curve and u_stage1, with room
# for the snap of each SRAM to the M5 tracks. At 12 um, nets from the centre
# to the gain lookup and matrix registers in the channel overflowed M6 over
# the east edge of u_curve (run 027). 16 um is the staging channel's width.
set channel_min 16.0
set snap 0.5

# Header cache in the north-west corner, facing the read logic
set hdr [find_sram u_hdr_cache]
place_sram $hdr $x0 [expr {$y1 - [height $hdr]}] MY

# Staging buffers in the north-east, facing each other across the write
# channel of release 1.2
set stage0 [find_sram u_stage0]
set stage1 [find_sram u_stage1]
set stage0_x [expr {$x1 - [width $stage0]}]
set stage1_x [expr {$stage0_x - 20.0 - [width $stage1]}]
place_sram $stage0 $stage0_x [expr {$y1 - [height $stage0]}] R0
place_sram $stage1 $stage1_x [expr {$y1 - [height $stage1]}] MY

# Curve on the south edge, as far east as the channel to u_stage1 allows:
# u_curve (42 um) reaches above the foot of u_stage1 (84 um on a 114.2 um
# core), so the two keep-outs face each other across that channel
set curve [find_sram u_curve]
set curve_x [expr {$stage1_x - $channel_min - 2 * $keepout - $snap - [width $curve]}]
place_sram $curve $curve_x $y0 R0

# PQ tables centred between a VSS bump and the VDD bump 25 um east of it. The
# bumps of each net come every 50 um, centred on the die, so those two stand
# 50 and 25 um west of the die's centre. The tables stack against the back of
# the histogram as in release 1.2, 50 nm off it and 10 M4 tracks apart.
set die [$block getDieArea]
set pq_centre [expr {([$die xMin] + [$die xMax]) / 2.0 / $micron - 37.5}]
set hist [find_sram u_hist]
set lut_width [width [find_sram u_pq_lut0]]
set hist_x [expr {$pq_centre + $lut_width / 2.0 + 0.05}]
place_sram $hist $hist_x $y0 MY

set hist_left [expr {[[$hist getBBox] xMin] / double($micron)}]
set y $y0
foreach wrapper {u_pq_lut0 u_pq_lut1 u_pq_lut2} {
  set lut [find_sram $wrapper]
  place_sram $lut [expr {$hist_left - 0.05 - [width $lut]}] $y R0
  set y [expr {$y + [height $lut] + 0.48}]
}
