# ==============================================================================
# check_floorplan.tcl
# Placed design against the floorplan and scan targets
# ==============================================================================

# Targets of the outline, the release's unless FLOORPLAN_TARGETS names others
if {[info exists ::env(FLOORPLAN_TARGETS)] && $::env(FLOORPLAN_TARGETS) ne ""} {
  source $::env(FLOORPLAN_TARGETS)
} else {
  source [file join [file dirname [info script]] .. flow floorplan_targets.tcl]
}

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(STD_LEFS) $::env(SRAM_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)

set block  [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set core   [$block getCoreArea]
set die    [$block getDieArea]
set failed 0
set checks 0

proc um {dbu} {
  global micron
  expr {$dbu / $micron}
}

proc verdict {name faults {figures ""}} {
  global failed checks
  incr checks
  if {[llength $faults]} {
    incr failed
    puts "FAIL  $name"
    foreach fault [lrange $faults 0 19] {
      puts "      $fault"
    }
    if {[llength $faults] > 20} {
      puts "      and [expr {[llength $faults] - 20}] more"
    }
  } else {
    puts "PASS  $name $figures"
  }
}

# ------------------------------------------------------------------------------
# Utilization and outline
# ------------------------------------------------------------------------------

set faults {}
set width  [um [$core dx]]
set height [um [$core dy]]
set core_area [expr {$width * $height}]

set aspect [expr {$height / $width}]
if {abs($aspect - 2.0 / 3.0) > 0.01} {
  lappend faults [format "core is %.1f x %.1f um, not 3:2" $width $height]
}
set target $outline(utilization)
set die_width  [um [$die dx]]
set die_height [um [$die dy]]
set die_area   [expr {$die_width * $die_height}]

switch $outline(sizing) {
  utilization {
    if {abs($::env(CORE_ASPECT_RATIO) - 2.0 / 3.0) > 0.001} {
      lappend faults "CORE_ASPECT_RATIO is $::env(CORE_ASPECT_RATIO), not 2/3"
    }
    if {$::env(CORE_UTILIZATION) != $target} {
      lappend faults "CORE_UTILIZATION is $::env(CORE_UTILIZATION), not $target"
    }
  }
  explicit {
    # A CORE_UTILIZATION that is set would size the core and ignore DIE_AREA
    if {[string trim $::env(CORE_UTILIZATION)] ne ""} {
      lappend faults "CORE_UTILIZATION is $::env(CORE_UTILIZATION), not empty"
    }
    set die_set  [string trim $::env(DIE_AREA)]
    set core_set [string trim $::env(CORE_AREA)]
    if {[llength $die_set] != 4 || [llength $core_set] != 4} {
      error "DIE_AREA ($die_set) or CORE_AREA ($core_set) is not four numbers"
    }
    set have [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
    foreach set_value $die_set value $have {
      if {abs($value - $set_value) > 0.001} {
        lappend faults [format "die is %.3f %.3f %.3f %.3f um, not DIE_AREA %s" {*}$have $die_set]
        break
      }
    }

    # Rows fill CORE_AREA less the snap to whole sites and rows
    set row  [lindex [$block getRows] 0]
    set snap [um [[$row getSite] getHeight]]
    lassign $core_set x0 y0 x1 y1
    set have [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
    lassign $have cx0 cy0 cx1 cy1
    foreach inset [list [expr {$cx0 - $x0}] [expr {$cy0 - $y0}] [expr {$x1 - $cx1}] [expr {$y1 - $cy1}]] {
      if {$inset < -0.001 || $inset > $snap} {
        lappend faults [format "core is %.3f %.3f %.3f %.3f um, not within %.2f um inside CORE_AREA %s" \
          {*}$have $snap $core_set]
        break
      }
    }
    if {$die_area > $outline(die_area_max)} {
      lappend faults [format "die is %.1f um2, over %s um2" $die_area $outline(die_area_max)]
    }
  }
  default {
    error "outline sizing $outline(sizing) is neither utilization nor explicit"
  }
}

# Synthesis reports cells and SRAMs together
set stream [open $::env(SYNTH_REPORT)]
regexp -line {^area\s+([0-9.]+)} [read $stream] -> synth_area
close $stream
set start [expr {100.0 * $synth_area / $core_area}]
if {abs($start - $target) > 1.0} {
  lappend faults [format "synthesized cells and SRAMs fill %.1f%% of the core, not %s%%" $start $target]
}

set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set now [expr {100.0 * $placed_area / $core_area}]
set figures [format "core %.1f x %.1f um, die %.1f x %.1f um" $width $height $die_width $die_height]
if {[info exists outline(die_area_max)]} {
  append figures [format " (%.1f um2)" $die_area]
}
verdict utilization $faults [format "(%s, %.1f%% at synthesis, %.1f%% placed)" $figures $start $now]

# ------------------------------------------------------------------------------
# SRAM places and orientations
# ------------------------------------------------------------------------------

set faults {}
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  }
}

proc sram {wrapper} {
  global srams
  foreach inst $srams {
    if {[string match "*$wrapper.u_macro" [$inst getName]]} {
      return $inst
    }
  }
  return ""
}

set tolerance [expr {0.1 * $micron}]
foreach {wrapper orientations edges} $outline(srams) {
  set inst [sram $wrapper]
  if {$inst eq ""} {
    lappend faults "no SRAM under $wrapper"
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getOrient] ni $orientations} {
    lappend faults "$name is [$inst getOrient], not [join $orientations { or }]"
  }
  foreach edge $edges {
    set gap [dict get [list \
      north [expr {[$core yMax] - [$box yMax]}] \
      south [expr {[$box yMin] - [$core yMin]}] \
      east  [expr {[$core xMax] - [$box xMax]}] \
      west  [expr {[$box xMin] - [$core xMin]}]] $edge]
    if {$gap < 0 || $gap > $tolerance} {
      lappend faults [format "%s is %.3f um from the %s edge of the core" $name [um $gap] $edge]
    }
  }
  set centre($wrapper) [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set bbox($wrapper) $box
}

if {[llength $faults] == 0} {
  set middle [expr {([$core xMin] + [$core xMax]) / 2.0}]
  foreach wrapper $outline(west_of_centre) {
    if {$centre($wrapper) >= $middle} {
      lappend faults "$wrapper is not west of the centre"
    }
  }
  foreach wrapper $outline(east_of_centre) {
    if {$centre($wrapper) <= $middle} {
      lappend faults "$wrapper is not east of the centre"
    }
  }
  if {[info exists outline(spacings)]} {
    foreach {west east want allowed fault} $outline(spacings) {
      set spacing [um [expr {[$bbox($east) xMin] - [$bbox($west) xMax]}]]
      if {abs($spacing - $want) > $allowed} {
        lappend faults [format $fault $spacing]
      }
    }
  }

  # Each SRAM clear of the one before it along its edge
  if {[info exists outline(edge_order)]} {
    foreach {edge wrappers} $outline(edge_order) {
      set across [expr {$edge in {north south} ? "west" : "south"}]
      foreach before [lrange $wrappers 0 end-1] after [lrange $wrappers 1 end] {
        set low  [expr {$across eq "west" ? [$bbox($before) xMax] : [$bbox($before) yMax]}]
        set high [expr {$across eq "west" ? [$bbox($after) xMin] : [$bbox($after) yMin]}]
        if {$low > $high} {
          lappend faults "on the $edge edge $before does not stand $across of $after"
        }
      }
    }
  }

  # Stacks rise from the core edge, each SRAM on the one below, against one
  # side of their neighbour
  if {[info exists outline(stacks)]} {
    foreach {neighbour side wrappers} $outline(stacks) {
      set below ""
      foreach wrapper $wrappers {
        set box $bbox($wrapper)
        set gap [um [expr {$side eq "west" ? [$bbox($neighbour) xMin] - [$box xMax]
                                           : [$box xMin] - [$bbox($neighbour) xMax]}]]
        if {$gap < 0 || $gap > 0.2} {
          lappend faults [format "%s stands %.3f um off the %s side of %s" $wrapper $gap $side $neighbour]
        }
        if {$below ne ""} {
          set step [um [expr {[$box yMin] - [$bbox($below) yMax]}]]
          if {$step < 0 || $step > 1.0} {
            lappend faults [format "%s stands %.3f um above %s, not on it" $wrapper $step $below]
          }
        }
        set below $wrapper
      }
    }
  }
}
verdict "SRAM places and orientations" $faults

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------

# No row, and no cell on a row, comes nearer to an SRAM than the keep-out
set faults {}
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $micron)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $micron)}]
if {$halo_x < 2 * $micron || $halo_y < 2 * $micron} {
  lappend faults "the keep-out is under 2 um"
}

proc near {box sram halo_x halo_y} {
  set outer [$sram getBBox]
  expr {[$box xMin] < [$outer xMax] + $halo_x && [$outer xMin] - $halo_x < [$box xMax]
        && [$box yMin] < [$outer yMax] + $halo_y && [$outer yMin] - $halo_y < [$box yMax]}
}

set row_origins {}
foreach row [$block getRows] {
  dict set row_origins [lindex [$row getOrigin] 1] 1
  foreach inst $srams {
    if {[near [$row getBBox] $inst [expr {$halo_x - 1}] [expr {$halo_y - 1}]]} {
      lappend faults "row [$row getName] lies within the keep-out of [$inst getName]"
    }
  }
}

# Cells of a global placement are not yet on rows, and are left out
set site [expr {[[[lindex [$block getRows] 0] getSite] getWidth]}]
set x_origin [lindex [[lindex [$block getRows] 0] getOrigin] 0]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  lassign [$inst getLocation] x y
  if {![dict exists $row_origins $y] || ($x - $x_origin) % $site} continue
  foreach sram $srams {
    if {[near [$inst getBBox] $sram [expr {$halo_x - 1}] [expr {$halo_y - 1}]]} {
      lappend faults "[$inst getName] lies within the keep-out of [$sram getName]"
    }
  }
}
verdict keep-outs $faults

# ------------------------------------------------------------------------------
# Channels and row regions
# ------------------------------------------------------------------------------

# Keep-out of each SRAM, as xMin yMin xMax yMax in database units
set keepouts {}
foreach inst $srams {
  set box [$inst getBBox]
  dict set keepouts [$inst getName] [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
                                          [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
}

# Two keep-outs that overlap along y face each other across a vertical
# channel, and along x across a horizontal one
if {[info exists outline(channel_min)]} {
  set faults {}
  set group {}
  set wrapper_of {}
  foreach inst $srams {
    set wrapper [lindex [split [$inst getName] .] end-1]
    dict set wrapper_of [$inst getName] $wrapper
    dict set group [$inst getName] $wrapper
    foreach members $outline(channel_groups) {
      if {$wrapper in $members} {
        dict set group [$inst getName] [lindex $members 0]
      }
    }
  }
  set narrowest ""
  set names [dict keys $keepouts]
  foreach first $names {
    foreach second [lrange $names [expr {[lsearch -exact $names $first] + 1}] end] {
      if {[dict get $group $first] eq [dict get $group $second]} continue
      lassign [dict get $keepouts $first] ax0 ay0 ax1 ay1
      lassign [dict get $keepouts $second] bx0 by0 bx1 by1
      set overlap_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
      set overlap_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
      if {$overlap_x > 0 && $overlap_y > 0} {
        set width [expr {-min($overlap_x, $overlap_y)}]
      } elseif {$overlap_y > 0} {
        set width [expr {-$overlap_x}]
      } elseif {$overlap_x > 0} {
        set width [expr {-$overlap_y}]
      } else {
        continue
      }
      set pair "[dict get $wrapper_of $first] and [dict get $wrapper_of $second]"
      if {$narrowest eq "" || $width < [lindex $narrowest 0]} {
        set narrowest [list $width $pair]
      }
      if {[um $width] < $outline(channel_min)} {
        lappend faults [format "the channel between the keep-outs of %s is %.3f um, under %s" \
          $pair [um $width] $outline(channel_min)]
      }
    }
  }
  set figures ""
  if {$narrowest ne ""} {
    set figures [format "(narrowest %.3f um, between %s)" [um [lindex $narrowest 0]] [lindex $narrowest 1]]
  }
  verdict channels $faults $figures
}

# Region that a stretch of rows belongs to
proc root {node} {
  global parent
  while {[dict get $parent $node] != $node} {
    set node [dict get $parent $node]
  }
  return $node
}

# The core is cut into bands one row high. In each band the stretches clear
# of every keep-out are joined to those of the band below that they overlap.
if {[info exists outline(one_row_region)] && $outline(one_row_region)} {
  set faults {}
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set bands [expr {[$core dy] / $row_height}]
  set stretches {}
  set parent {}

  set below {}
  for {set band 0} {$band < $bands} {incr band} {
    set y0 [expr {[$core yMin] + $band * $row_height}]
    set y1 [expr {$y0 + $row_height}]
    set blocked {}
    dict for {name box} $keepouts {
      lassign $box kx0 ky0 kx1 ky1
      if {$ky0 < $y1 && $ky1 > $y0} {
        lappend blocked [list $kx0 $kx1]
      }
    }
    set free {}
    set x [$core xMin]
    foreach span [lsort -integer -index 0 $blocked] {
      lassign $span kx0 kx1
      if {$kx0 > $x} {
        lappend free [list $x [expr {min($kx0, [$core xMax])}]]
      }
      set x [expr {max($x, $kx1)}]
    }
    if {$x < [$core xMax]} {
      lappend free [list $x [$core xMax]]
    }
    set here {}
    foreach span $free {
      set node [llength $stretches]
      lappend stretches [list {*}$span $y0 $y1]
      dict set parent $node $node
      lappend here $node
      foreach other $below {
        lassign [lindex $stretches $other] ox0 ox1
        if {min($ox1, [lindex $span 1]) > max($ox0, [lindex $span 0])} {
          dict set parent [root $node] [root $other]
        }
      }
    }
    set below $here
  }

  # Area and extent of each region
  set regions {}
  for {set node 0} {$node < [llength $stretches]} {incr node} {
    lassign [lindex $stretches $node] sx0 sx1 sy0 sy1
    set top [root $node]
    set area [expr {[um [expr {$sx1 - $sx0}]] * [um $row_height]}]
    if {[dict exists $regions $top]} {
      lassign [dict get $regions $top] total rx0 ry0 rx1 ry1
      dict set regions $top [list [expr {$total + $area}] [expr {min($rx0, $sx0)}] [expr {min($ry0, $sy0)}] \
                                  [expr {max($rx1, $sx1)}] [expr {max($ry1, $sy1)}]]
    } else {
      dict set regions $top [list $area $sx0 $sy0 $sx1 $sy1]
    }
  }
  set sizes [lsort -real -decreasing -index 0 [dict values $regions]]
  set figures ""
  if {[llength $sizes] == 1} {
    set figures [format "(one region of %.1f um2)" [lindex $sizes 0 0]]
  } else {
    foreach region $sizes {
      lassign $region area rx0 ry0 rx1 ry1
      lappend faults [format "region of %.1f um2 within %.3f %.3f %.3f %.3f um" \
        $area [um $rx0] [um $ry0] [um $rx1] [um $ry1]]
    }
    set faults [linsert $faults 0 "the rows outside the keep-outs form [llength $sizes] regions"]
  }
  verdict "row regions" $faults $figures
}

# ------------------------------------------------------------------------------
# Pin sides
# ------------------------------------------------------------------------------

set faults {}
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set sides {
  m_axi_ar*  north-west
  m_axi_r*   north-west
  m_axi_aw*  north-east
  m_axi_w*   north-east
  m_axi_b*   north-east
  desc_*     west
  irq_*      west
  clk_core   west
  rst_core_n west
  reg_*      south
  clk_reg    south
  rst_reg_n  south
  scan_*     south
  test_mode  south
}
foreach port [$block getBTerms] {
  set name [$port getName]
  set want ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      set want $side
      break
    }
  }
  if {$want eq "" || [$port getSigType] in {POWER GROUND}} continue
  set box [$port getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set have [expr {[$box yMax] == [$die yMax] ? "north" : [$box yMin] == [$die yMin] ? "south"
                  : [$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" : "inside"}]
  if {$have eq "north"} {
    append have [expr {$x <= $middle ? "-west" : "-east"}]
  }
  if {$have ne $want && !($want in {north west south east} && [string match $want* $have])} {
    lappend faults "$name is on the $have side, not $want"
  }
}
verdict "pin sides" $faults

# ------------------------------------------------------------------------------
# Pin order
# ------------------------------------------------------------------------------

# Edge of a pin shape and its centre along that edge, from the outline's corner
proc edge_place {x0 y0 x1 y1 width height near} {
  if {$y1 >= $height - $near} {
    return [list north [expr {($x0 + $x1) / 2.0}]]
  } elseif {$y0 <= $near} {
    return [list south [expr {($x0 + $x1) / 2.0}]]
  } elseif {$x0 <= $near} {
    return [list west [expr {($y0 + $y1) / 2.0}]]
  } elseif {$x1 >= $width - $near} {
    return [list east [expr {($y0 + $y1) / 2.0}]]
  }
  return {inside 0}
}

if {[info exists outline(pin_order)]} {
  set faults {}
  set reference [file tail $outline(pin_order)]
  set stream [open $outline(pin_order)]
  set text [read $stream]
  close $stream
  if {![regexp {\n\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $text -> old_width old_height]} {
    error "$reference gives no SIZE"
  }

  # Signal pins of the abstract, each one rectangle
  set shapes {}
  set pin ""
  foreach line [split $text \n] {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
      set pin $name
      set signal 0
    } elseif {$pin ne "" && [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
      set pin ""
    } elseif {$pin ne "" && [regexp {^\s*USE\s+SIGNAL\s*;} $line]} {
      set signal 1
    } elseif {$pin ne "" && $signal && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
      dict lappend shapes $pin [list $x0 $y0 $x1 $y1]
    }
  }
  if {[dict size $shapes] == 0} {
    error "$reference holds no signal pin"
  }

  set old {north {} south {} west {} east {}}
  dict for {name boxes} $shapes {
    if {[llength $boxes] != 1} {
      lappend faults "$name has [llength $boxes] shapes in $reference"
      continue
    }
    lassign [edge_place {*}[lindex $boxes 0] $old_width $old_height 0.001] edge along
    dict lappend old $edge [list $along $name]
    set old_edge($name) $edge
  }

  set new {north {} south {} west {} east {}}
  foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    set name [$port getName]
    set box [$port getBBox]
    lassign [edge_place [expr {[$box xMin] - [$die xMin]}] [expr {[$box yMin] - [$die yMin]}] \
      [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}] [$die dx] [$die dy] 0] edge along
    if {![info exists old_edge($name)]} {
      lappend faults "$name is not a signal pin of $reference"
    } elseif {$old_edge($name) ne $edge} {
      lappend faults "$name is on the $edge edge, not $old_edge($name) as in $reference"
    } else {
      dict lappend new $edge [list $along $name]
    }
    unset -nocomplain old_edge($name)
  }
  foreach name [lsort [array names old_edge]] {
    lappend faults "$name of $reference is missing"
  }

  # Names along each edge, west to east or south to north
  set counts {}
  foreach edge {north south west east} {
    set want [lmap pin [lsort -real -index 0 [dict get $old $edge]] {lindex $pin 1}]
    set have [lmap pin [lsort -real -index 0 [dict get $new $edge]] {lindex $pin 1}]
    set want [lmap name $want {if {$name ni $have} continue; set name}]
    foreach wanted $want had $have {
      if {$wanted ne $had} {
        lappend faults "on the $edge edge $had stands where $reference has $wanted"
        break
      }
    }
    lappend counts "[llength $have] $edge"
  }
  verdict "pin order" $faults "([join $counts {, }] in the order of $reference)"
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

set faults {}

proc buffering {inst} {
  regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]
}

proc inverting {inst} {
  regexp {^(INV|CKINV)} [[$inst getMaster] getName]
}

proc scan_flop {inst} {
  string match SDFH* [[$inst getMaster] getName]
}

# The clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} break
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

# The scan flops whose SI a net reaches through buffers alone
proc scan_loads {net} {
  set found {}
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} continue
    set inst [$pin getInst]
    if {[scan_flop $inst] && [[$pin getMTerm] getName] eq "SI"} {
      lappend found $inst
    } elseif {[buffering $inst]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[scan_loads [$out getNet]]
        }
      }
    }
  }
  return $found
}

# The ports that a net reaches through buffers alone
proc port_loads {net} {
  set found [lmap port [$net getBTerms] { $port getName }]
  foreach pin [$net getITerms] {
    if {![$pin isOutputSignal] && [buffering [$pin getInst]]} {
      foreach out [[$pin getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[port_loads [$out getNet]]
        }
      }
    }
  }
  return $found
}

# A flop whose data comes straight from a flop of the other clock is a first synchronizer stage
proc first_stage {inst clock} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    if {[$driver findITerm CLK] ne "NULL"} {
      return [expr {[clock_of $driver] ne $clock}]
    }
    if {![buffering $driver]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# Nets that scan_en reaches through buffers, with the number of inversions on the way
proc fanout_nets {net inversions} {
  set found [list $net $inversions]
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {![$pin isOutputSignal] && [buffering $inst]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[fanout_nets [$out getNet] [expr {$inversions + [inverting $inst]}]]
        }
      }
    }
  }
  return $found
}
set enable_nets {}
foreach {net inversions} [fanout_nets [[$block findBTerm scan_en] getNet] 0] {
  if {$inversions % 2 == 0} {
    dict set enable_nets [$net getName] 1
  }
}

set all_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[scan_flop $inst]} {
    dict set all_flops [$inst getName] 0
  } elseif {[string match {u_*rst_sync.*} [$inst getName]]} {
    # Reset synchronizers are not scanned
    continue
  } elseif {[regexp {^DFFH} $master]} {
    lappend faults "[$inst getName] ($master) is no scan flop"
  }
}

set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
  set port [$block findBTerm scan_in\[$chain\]]
  if {$port eq "NULL"} {
    lappend faults "no port scan_in\[$chain\]"
    continue
  }
  set net [$port getNet]
  set length 0
  set want [expr {$chain == 7 ? "clk_reg" : "clk_core"}]
  set last ""
  while 1 {
    set next [scan_loads $net]
    if {[llength $next] == 0} break
    if {[llength $next] > 1} {
      lappend faults "chain $chain forks after [expr {$last eq "" ? "scan_in\[$chain\]" : [$last getName]}]"
      break
    }
    set last [lindex $next 0]
    set name [$last getName]
    if {![dict exists $all_flops $name]} {
      lappend faults "chain $chain reaches $name, which is no scan flop"
      break
    }
    if {[dict get $all_flops $name]} {
      lappend faults "$name is in two chains, or a chain loops"
      break
    }
    dict set all_flops $name 1
    if {[clock_of $last] ne $want} {
      lappend faults "$name in chain $chain is clocked by [clock_of $last], not $want"
    }
    set enable [[$last findITerm SE] getNet]
    if {$enable eq "NULL" || ![dict exists $enable_nets [$enable getName]]} {
      lappend faults "$name has its scan enable off scan_en"
    }
    incr length
    set net [[$last findITerm QN] getNet]
    if {$net eq "NULL"} break
  }
  if {$last eq "" || $net eq "NULL" || "scan_out\[$chain\]" ni [port_loads $net]} {
    lappend faults "chain $chain does not end on scan_out\[$chain\]"
  } elseif {[first_stage $last $want]} {
    lappend faults "chain $chain ends on [$last getName], a first synchronizer stage"
  }
  lappend lengths $length
}

dict for {name used} $all_flops {
  if {!$used} {
    lappend faults "$name is in no chain"
  }
}
set core_lengths [lrange $lengths 0 6]
if {[llength $core_lengths] == 7 && [tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
  lappend faults "chains 0 to 6 are not balanced: $core_lengths"
}
verdict "scan chains" $faults "(lengths $lengths)"

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

set faults {}
set tech [ord::get_db_tech]
set top [[$tech findLayer M7] getRoutingLevel]
foreach {variable want} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7} {
  if {$::env($variable) ne $want} {
    lappend faults "$variable is $::env($variable), not $want"
  }
}
set clock_bottom [[$tech findLayer $::env(MIN_CLK_ROUTING_LAYER)] getRoutingLevel]
if {$clock_bottom < 2 || $clock_bottom > $top} {
  lappend faults "MIN_CLK_ROUTING_LAYER $::env(MIN_CLK_ROUTING_LAYER) lies outside M2 to M7"
}

# Signals, pins included, stay on M7 and below; the supply pins are the M9 straps
foreach port [$block getBTerms] {
  set supply [expr {[$port getSigType] in {POWER GROUND}}]
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$supply ? $layer ne "M9" : [[$box getTechLayer] getRoutingLevel] > $top} {
        lappend faults "pin [$port getName] is on $layer"
      }
    }
  }
}
# Routed signal wires are read from the nets section of the DEF itself
set above {}
for {set level [expr {$top + 1}]} {[$tech findRoutingLayer $level] ne "NULL"} {incr level} {
  lappend above [[$tech findRoutingLayer $level] getName]
}
set stream [open $::env(DEF)]
set in_nets 0
while {[gets $stream line] >= 0} {
  if {[regexp {^NETS } $line]} {
    set in_nets 1
  } elseif {[regexp {^END NETS} $line]} {
    break
  } elseif {$in_nets && [regexp {^\s*- (\S+)} $line -> net]} {
    set current $net
  } elseif {$in_nets && [regexp {(?:ROUTED|NEW) (\S+)} $line -> layer] && $layer in $above} {
    lappend faults "net $current runs on $layer"
  }
}
close $stream
verdict "routing layers" $faults

if {$failed} {
  puts "FLOORPLAN CHECK FAILED: $failed of $checks"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
