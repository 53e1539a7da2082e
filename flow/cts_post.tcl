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

# Each SRAM clock pin joins the nearest register leaf of its own clock
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name source_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [lrange [$iterm getAvgXY] 1 2] x y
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
    utl::error FLW 911 "No register leaf of $source_name for $inst_name/$pin_name."
  }
  $iterm connect $best
  utl::info FLW 912 [format "%s/%s hangs on %s, %.1f um from its driver." $inst_name $pin_name \
    [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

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
repair_timing_helper
detailed_placement
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
