# ==============================================================================
# cts_post.tcl
# SRAM clocks, port budgets and repair after the tree
# ==============================================================================

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------

# The output net of a tree buffer or inverter
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Nets of the ungated tree under a clock source, upright and with registers on
# them. Clock gates end the walk, since an SRAM clock must never be gated.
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

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Each SRAM gets a buffer of its own beside its clock pins, at the depth of the
# driver of the nearest register leaf, so the SRAM clock has the same depth as
# the registers. Hung on the leaf itself, the 25 fF of an SRAM clock pin slowed
# the registers there to 340 ps of slew. The buffer is the largest of the leaf
# driver's kind, since a leaf-sized one left 150 ps at the SRAM pins. A repeater
# one level up, beside the driver of that level, drives the long wire to it:
# fed straight from the leaf driver's input net, the buffer's input came at the
# end of up to 47 um of wire from a small tree buffer, with 95 ps of transition
# at the slow corner, and moved to that driver the buffer drove the wire and
# the pins together and came 30 ps later.

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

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

set srams {}
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name source_name
  dict lappend srams $inst_name [list $pin_name $source_name]
}

set units [$block getDbUnitsPerMicron]
dict for {inst_name pins} $srams {
  set inst [$block findInst $inst_name]
  lassign [lindex $pins 0] pin_name source_name
  lassign [lrange [[$inst findITerm $pin_name] getAvgXY] 1 2] x y

  set best NULL
  set best_distance 0
  foreach net [register_leaves [$block findNet $source_name]] {
    lassign [driver_xy $net] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 911 "No register leaf of $source_name for $inst_name."
  }

  set leaf_driver [[driver $best] getInst]
  set parent [input_net $leaf_driver]
  set parent_driver [driver $parent]
  set name [string map {. _} $inst_name]

  # Beside the pin, 3 um out, past the rows' keep-out; legalized below
  set buffer [odb::dbInst_create $block [largest [[$leaf_driver getMaster] getName] BUFx16f INVx13] \
    clkbuf_sram_$name]
  set box [$inst getBBox]
  set bx [expr {$x < ([$box xMin] + [$box xMax]) / 2 ? [$box xMin] - 3 * $units : [$box xMax] + 3 * $units}]
  $buffer setLocation $bx $y
  $buffer setPlacementStatus PLACED
  set net [clock_net clknet_sram_$name]
  foreach pin $pins {
    [$inst findITerm [lindex $pin 0]] connect $net
  }

  # The SRAM clock leads the registers by SRAM_CLOCK_LEAD tree levels. Its
  # pins hold for 50 ps, against a few ps at a flip-flop, so every input
  # clocked with the registers needed about three hold buffers, while their
  # setup had more than 100 ps to spare.
  for {set level 0} {$level < $::env(SRAM_CLOCK_LEAD)} {incr level} {
    if {$parent_driver eq "NULL" || ![string match BUF* [[[$parent_driver getInst] getMaster] getName]]} {
      break
    }
    set upper_net [input_net [$parent_driver getInst]]
    set upper_driver [driver $upper_net]
    if {$upper_driver eq "NULL" || ![string match BUF* [[[$upper_driver getInst] getMaster] getName]]} {
      break
    }
    set parent $upper_net
    set parent_driver $upper_driver
  }

  # The repeater stands in for the driver found above, 2 um from it
  set feed $parent
  if {$parent_driver ne "NULL" && [regexp {^(BUF|INV)} [[[$parent_driver getInst] getMaster] getName]]} {
    set upper [[$parent_driver getInst] getMaster]
    set repeater [odb::dbInst_create $block [largest [$upper getName] BUFx12f INVx11] clkrep_sram_$name]
    lassign [driver_xy $parent] fx fy
    $repeater setLocation [expr {$fx + ($x > $fx ? 2 : -2) * $units}] $fy
    $repeater setPlacementStatus PLACED
    set feed [clock_net clknet_sram_feed_$name]
    hang $repeater [input_net [$parent_driver getInst]] $feed
  }
  hang $buffer $feed $net

  utl::info FLW 912 [format "%s takes its clock from %s, fed like %s%s." $inst_name [$buffer getName] \
    [$leaf_driver getName] [expr {$feed eq $parent ? "" : " through [$repeater getName]"}]]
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
