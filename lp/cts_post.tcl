# ==============================================================================
# cts_post.tcl
# SRAM clock gates, port budgets and repair after the tree
# ==============================================================================

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Tree queries
# ------------------------------------------------------------------------------

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_net {inst} {
  return [[input_pin $inst] getNet]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc driver_xy {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [lrange [$iterm getAvgXY] 1 2]
    }
  }
  foreach bterm [$net getBTerms] {
    return [lrange [$bterm getFirstPinLocation] 1 2]
  }
}

# Nets of the ungated tree under a clock source, upright and with registers on
# them. Clock gates end the walk.
proc register_leaves {source} {
  set leaves {}
  set queue [list [list $source 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inverted
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV)} $master]} {
        set next [output_net $inst]
        if {$next ne "NULL"} {
          lappend queue [list $next [expr {$inverted ^ [string match INV* $master]}]]
        }
      } elseif {[regexp {^(SDF|DFF)} $master]} {
        incr registers
      }
    }
    if {$registers && !$inverted} {
      lappend leaves $net
    }
  }
  return $leaves
}

# The largest cell of a tree buffer's or inverter's kind and Vt
proc largest {master buffer inverter} {
  if {[string match INV* $master]} {
    regsub {^INVx[0-9a-z]+_} $master ${inverter}_ master
  } else {
    regsub {^BUFx[0-9a-z]+_} $master ${buffer}_ master
  }
  return [[ord::get_db] findMaster $master]
}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc hang {inst in_net out_net} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $in_net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $out_net
    }
  }
}

# ------------------------------------------------------------------------------
# Clock arrivals
# ------------------------------------------------------------------------------

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::sram_corner [lindex $::env(CORNERS) 0]

proc captured {command} {
  sta::redirect_string_begin
  eval $command
  sta::redirect_string_end
}

# Rise arrival at a pin at the slow corner, midway between early and late, in ps
proc arrival {clock iterm} {
  set pin [sta::db_to_sta_pin $iterm]
  set text [captured [list report_arrival -scene $::sram_corner -digits 3 $pin]]
  if {![regexp "\\($clock \\^\\) r (-?\[0-9\]\[0-9.\]*):(-?\[0-9\]\[0-9.\]*)" $text -> early late]} {
    utl::error FLW 946 "No rise arrival of $clock at [$iterm getName]."
  }
  expr {($early + $late) / 2.0}
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# ------------------------------------------------------------------------------
# SRAM clock gates
# ------------------------------------------------------------------------------

# Each SRAM clock runs from a tap on the tree through a repeater, the gate and
# a buffer to the SRAM clock pin. The buffer is the largest of the leaf
# driver's kind and stands beside the pin, since a smaller one left 150 ps of
# slew at the 25 fF of an SRAM clock pin. The gate stands beside the buffer,
# which it drives over a few um. The repeater stands beside the driver of the
# tap net, so that the tap takes only its input, and drives the long wire to
# the gate.
set srams {}
dict for {gate_name entry} $::sram_gates {
  lassign $entry clock_pin source_name sram_pins
  set sram_names [lsort -unique [lmap pin $sram_pins {lindex $pin 0}]]
  if {[llength $sram_names] != 1} {
    utl::error FLW 942 "Clock gate $gate_name drives the clock pins of [join $sram_names {, }]."
  }
  dict lappend srams [lindex $sram_names 0] $gate_name
}

set source_names [lsort -unique [lmap entry [dict values $::sram_gates] {lindex $entry 1}]]
if {[llength $source_names] != 1} {
  utl::error FLW 949 "The SRAM clock gates hang on [join $source_names {, }], where one clock net was expected."
}
set source_name [lindex $source_names 0]
set source [$block findNet $source_name]
set clock ""
foreach candidate [all_clocks] {
  foreach port [get_property $candidate sources] {
    if {[get_full_name $port] eq $source_name} {
      set clock [get_name $candidate]
    }
  }
}
if {$clock eq ""} {
  utl::error FLW 947 "No clock is defined on $source_name, the net of the SRAM clock gates."
}

# The SRAM pins aim at SRAM_CLOCK_LEAD tree levels ahead of the mean register
# arrival, since their inputs hold for 50 ps, against a few ps at a flip-flop.
# A level is a leaf buffer and its wire, from the buffer's input to its
# registers, averaged over the leaf nets.
set register_times {}
set leaf_times {}
foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock] || [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    continue
  }
  set time [arrival $clock $iterm]
  lappend register_times $time
  dict lappend leaf_times [[$iterm getNet] getName] $time
}
set register_mean [mean $register_times]

set steps {}
dict for {net_name times} $leaf_times {
  set leaf [driver [$block findNet $net_name]]
  if {$leaf eq "NULL" || ![string match BUF* [[[$leaf getInst] getMaster] getName]]} {
    continue
  }
  lappend steps [expr {[mean $times] - [arrival $clock [input_pin [$leaf getInst]]]}]
}
set level [mean $steps]
set target [expr {$register_mean - $::env(SRAM_CLOCK_LEAD) * $level}]
utl::info FLW 948 [format "Registers of %s arrive at %.1f ps on average at the %s corner, one tree level takes %.1f ps, so the SRAM clock pins aim at %.1f ps." \
  $clock $register_mean $::sram_corner $level $target]

# Upright nets of the ungated tree, each with the arrival at its driver
proc tap_nets {source clock} {
  set taps {}
  set queue [list [list $source 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inverted
    set source_iterm [driver $net]
    if {!$inverted && $source_iterm ne "NULL"} {
      lassign [driver_xy $net] x y
      dict set taps [$net getName] [list $net [arrival $clock $source_iterm] $x $y]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV)} $master]} {
        set next [output_net $inst]
        if {$next ne "NULL"} {
          lappend queue [list $next [expr {$inverted ^ [string match INV* $master]}]]
        }
      }
    }
  }
  return $taps
}

# A repeater stands 2 um from the driver of its tap net, toward its SRAM
proc place_beside {repeater net x} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [driver_xy $net] tx ty
  $repeater setLocation [expr {round($tx + ($x > $tx ? 2 : -2) * $units)}] [expr {round($ty)}]
  $repeater setPlacementStatus PLACED
}

# First taps: the driver SRAM_CLOCK_LEAD + 1 levels above the driver of the
# nearest register leaf, as the gate takes the place of one level
set sram_pins_of {}
set repeaters {}
dict for {sram_name gate_names} $srams {
  set sram [$block findInst $sram_name]
  set box [$sram getBBox]
  set pins {}
  foreach gate_name $gate_names {
    foreach pin [lindex [dict get $::sram_gates $gate_name] 2] {
      lappend pins [$sram findITerm [lindex $pin 1]]
    }
  }
  dict set sram_pins_of $sram_name $pins
  lassign [lrange [[lindex $pins 0] getAvgXY] 1 2] x y

  set best NULL
  set best_distance 0
  foreach net [register_leaves $source] {
    lassign [driver_xy $net] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 943 "No register leaf of $source_name for $sram_name."
  }
  set leaf_driver [[driver $best] getInst]
  set parent [input_net $leaf_driver]
  for {set climbed 0} {$climbed < $::env(SRAM_CLOCK_LEAD) + 1} {incr climbed} {
    set parent_driver [driver $parent]
    if {$parent_driver eq "NULL" || ![string match BUF* [[[$parent_driver getInst] getMaster] getName]]} {
      break
    }
    set parent [input_net [$parent_driver getInst]]
  }
  if {[driver $parent] eq "NULL"} {
    utl::error FLW 944 "$sram_name: no tree driver above $leaf_driver for its repeater."
  }

  set name [string map {. _} $sram_name]
  set repeater [odb::dbInst_create $block [largest [[[[driver $parent] getInst] getMaster] getName] BUFx12f INVx11] \
    clkrep_sram_$name]
  set feed [clock_net clknet_sram_feed_$name]
  hang $repeater $parent $feed
  place_beside $repeater $parent $x
  dict set repeaters $sram_name $repeater

  # Buffer 3 um out from the pin edge, past the rows' keep-out, and the gate
  # beyond it; both are legalized below
  set outward [expr {$x < ([$box xMin] + [$box xMax]) / 2 ? -1 : 1}]
  set edge [expr {$outward < 0 ? [$box xMin] : [$box xMax]}]
  foreach gate_name $gate_names {
    lassign [dict get $::sram_gates $gate_name] clock_pin - pins
    set gate [$block findInst $gate_name]
    set gated [output_net $gate]
    set label [string map {. _} [regsub {\.[^.]+$} $gate_name ""]]

    set ys [lmap pin $pins {lindex [[$sram findITerm [lindex $pin 1]] getAvgXY] 2}]
    set py [expr {round([mean $ys])}]
    set buffer [odb::dbInst_create $block [largest [[$leaf_driver getMaster] getName] BUFx16f INVx13] \
      clkbuf_sram_$label]
    set buffer_width [[$buffer getMaster] getWidth]
    set bx [expr {$edge + $outward * 3 * $units - ($outward < 0 ? $buffer_width : 0)}]
    set gx [expr {$outward > 0 ? $bx + $buffer_width + $units / 2 : $bx - [[$gate getMaster] getWidth] - $units / 2}]
    $buffer setLocation $bx $py
    $buffer setPlacementStatus PLACED
    $gate setLocation $gx $py
    $gate setPlacementStatus PLACED

    set net [clock_net clknet_sram_$label]
    foreach pin $pins {
      set iterm [$sram findITerm [lindex $pin 1]]
      $iterm disconnect
      $iterm connect $net
    }
    hang $buffer $gated $net
    [$gate findITerm $clock_pin] connect $feed
  }
}

# Each repeater then moves to the tap from which its SRAM pins land nearest
# the aim, given the delay from the repeater's input to the pins as built, or
# as measured where that tap was tried before. The tree's levels differ by up
# to 80 ps, and a count of levels alone left six of the nine SRAM pins two
# levels ahead. Taps lie within 60 um of the SRAM pin, which keeps the
# repeater's wire and its share of the delay short.
set reach 60.0
set taps [tap_nets $source $clock]
set measured {}
for {set pass 1} {$pass <= 4} {incr pass} {
  estimate_parasitics -placement
  set moved 0
  dict for {sram_name repeater} $repeaters {
    set pins [dict get $sram_pins_of $sram_name]
    lassign [lrange [[lindex $pins 0] getAvgXY] 1 2] x y
    set input [input_pin $repeater]
    set current [[$input getNet] getName]
    set landed [mean [lmap pin $pins {arrival $clock $pin}]]
    set chain [expr {$landed - [arrival $clock $input]}]
    dict set measured $sram_name $current [expr {$landed - $target}]

    set best $current
    set best_miss [expr {abs($landed - $target)}]
    dict for {net_name tap} $taps {
      lassign $tap net time tx ty
      set distance [expr {(abs($tx - $x) + abs($ty - $y)) / double($units)}]
      if {[string match clknet_sram_* $net_name] || $distance > $reach} {
        continue
      }
      if {[dict exists $measured $sram_name $net_name]} {
        set miss [expr {abs([dict get $measured $sram_name $net_name])}]
      } else {
        set miss [expr {abs($time + $chain - $target)}]
      }
      if {$miss < $best_miss} {
        set best $net_name
        set best_miss $miss
      }
    }
    if {$best ne $current} {
      $input disconnect
      $input connect [lindex [dict get $taps $best] 0]
      place_beside $repeater [lindex [dict get $taps $best] 0] $x
      incr moved
    }
  }
  if {!$moved} {
    break
  }
}

estimate_parasitics -placement
dict for {sram_name repeater} $repeaters {
  set pins [dict get $sram_pins_of $sram_name]
  lassign [lrange [[lindex $pins 0] getAvgXY] 1 2] x y
  set net [input_net $repeater]
  lassign [dict get $taps [$net getName]] - time tx ty
  utl::info FLW 945 [format "%s is fed from %s (%.1f ps, %.0f um away) through %s and lands %+.1f ps from the aim." \
    $sram_name [$net getName] $time [expr {(abs($tx - $x) + abs($ty - $y)) / double($units)}] [$repeater getName] \
    [expr {[mean [lmap pin $pins {arrival $clock $pin}]] - $target}]]
}

detailed_placement

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# The constraints are read again, so the port delays count from the mean arrival
# of the built tree rather than from the ideal clock edge
set ::clock_tree_built 1
source $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing_helper {*}$::env(HOLD_REPAIR_ARGS)
detailed_placement
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
