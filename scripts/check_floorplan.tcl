# ==============================================================================
# check_floorplan.tcl
# Placed design against the floorplan and scan targets
# ==============================================================================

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

proc um {dbu} {
  global micron
  expr {$dbu / $micron}
}

proc verdict {name faults {figures ""}} {
  global failed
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
if {abs($::env(CORE_ASPECT_RATIO) - 2.0 / 3.0) > 0.001} {
  lappend faults "CORE_ASPECT_RATIO is $::env(CORE_ASPECT_RATIO), not 2/3"
}
if {$::env(CORE_UTILIZATION) != 54} {
  lappend faults "CORE_UTILIZATION is $::env(CORE_UTILIZATION), not 54"
}

# Synthesis reports cells and SRAMs together
set stream [open $::env(SYNTH_REPORT)]
regexp -line {^area\s+([0-9.]+)} [read $stream] -> synth_area
close $stream
set start [expr {100.0 * $synth_area / $core_area}]
if {abs($start - 54.0) > 1.0} {
  lappend faults [format "synthesized cells and SRAMs fill %.1f%% of the core, not 54%%" $start]
}

set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set now [expr {100.0 * $placed_area / $core_area}]
verdict utilization $faults [format "(core %.1f x %.1f um, die %.1f x %.1f um, %.1f%% at synthesis, %.1f%% placed)" \
  $width $height [um [$die dx]] [um [$die dy]] $start $now]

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

# Wrapper, orientations allowed, edges it stands flush against
set plan {
  u_hdr_cache {MY}    {north west}
  u_pq_lut0   {R0 MY} {south}
  u_pq_lut1   {R0 MY} {}
  u_pq_lut2   {R0 MY} {}
  u_hist      {MY}    {south}
  u_curve     {R0}    {south}
  u_stage0    {R0}    {north east}
  u_stage1    {MY}    {north}
}
set tolerance [expr {0.1 * $micron}]
foreach {wrapper orientations edges} $plan {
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
  foreach wrapper {u_pq_lut0 u_pq_lut1 u_pq_lut2 u_hist} {
    if {$centre($wrapper) >= $middle} {
      lappend faults "$wrapper is not west of the centre"
    }
  }
  if {$centre(u_curve) <= $middle} {
    lappend faults "u_curve is not east of the centre"
  }
  set channel [um [expr {[$bbox(u_stage0) xMin] - [$bbox(u_stage1) xMax]}]]
  if {abs($channel - 20.0) > 0.5} {
    lappend faults [format "the staging channel is %.2f um, not 20" $channel]
  }
  set gap [um [expr {[$bbox(u_curve) xMin] - [$bbox(u_hist) xMax]}]]
  if {abs($gap - 40.0) > 5.0} {
    lappend faults [format "u_curve stands %.2f um east of u_hist, not about 40" $gap]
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
  puts "FLOORPLAN CHECK FAILED: $failed of 6"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
