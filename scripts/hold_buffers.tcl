# ==============================================================================
# hold_buffers.tcl
# Hold buffers of a layout by the path they delay
# ==============================================================================

read_db $::env(DB)
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Clock gate of each register
# ------------------------------------------------------------------------------

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The gate (or the root) a register's clock comes through, and the tree
# buffer that drives its clock pin
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  set leaf ""
  while {$net ne "NULL"} {
    set drv [driver_of $net]
    if {$drv eq "NULL"} {
      return [list root $leaf]
    }
    set cell [$drv getInst]
    set master [[$cell getMaster] getName]
    if {$leaf eq ""} {
      set leaf [$cell getName]
    }
    if {[string match ICG* $master]} {
      return [list [$cell getName] $leaf]
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return [list [$cell getName] $leaf]
    }
    set net [[$cell findITerm A] getNet]
  }
  return [list root $leaf]
}

# ------------------------------------------------------------------------------
# Walk each chain of hold buffers
# ------------------------------------------------------------------------------

proc is_hold {inst} { string match hold* [$inst getName] }

proc driver_of_out {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
}

# Counts by class, over the endpoints that a hold buffer chain reaches
array set count {}
set buffers 0
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  incr buffers

  # Only the first buffer of a chain is walked
  set in_net [[lindex [lmap i [$inst getITerms] {expr {[$i isInputSignal] ? $i : [continue]}}] 0] getNet]
  set drv [driver_of $in_net]
  if {$drv ne "NULL" && [is_hold [$drv getInst]]} {
    continue
  }
  set start [expr {$drv eq "NULL" ? "port" : [$drv getInst]}]

  # Buffers in the chain and the register pins at its end
  set chain 0
  set ends {}
  set queue [list $inst]
  while {[llength $queue]} {
    set queue [lassign $queue buf]
    incr chain
    set out [driver_of_out $buf]
    foreach iterm [$out getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set sink [$iterm getInst]
      if {[is_hold $sink]} {
        lappend queue $sink
      } else {
        lappend ends $iterm
      }
    }
  }

  set first 1
  foreach end $ends {
    set sink [$end getInst]
    set pin [[$end getMTerm] getName]
    if {$pin eq "SI" && $start ne "port" && [string match SDF* [[$start getMaster] getName]]} {
      lassign [clock_source $start] launch_gate launch_leaf
      lassign [clock_source $sink] capture_gate capture_leaf
      if {$launch_gate eq $capture_gate} {
        set class [expr {$launch_leaf eq $capture_leaf ? "scan, one gate, one leaf" : "scan, one gate, two leaves"}]
      } else {
        set class "scan, two gates"
      }
    } elseif {$pin eq "SI"} {
      set class "scan, from a port"
    } elseif {[[$sink getMaster] isBlock]} {
      set class "functional, into an SRAM"
    } else {
      set class "functional, into a register"
    }
    if {[string match functional* $class]} {
      if {$start eq "port"} {
        append class ", from a port"
      } elseif {[[$start getMaster] isBlock]} {
        append class ", from an SRAM"
      } elseif {![regexp {^(SDF|DFF)} [[$start getMaster] getName]]} {
        append class ", from logic"
      }
    }
    set count($class) [expr {[info exists count($class)] ? $count($class) + 1 : 1}]
    if {$first} {
      set buffers_of($class) [expr {[info exists buffers_of($class)] ? $buffers_of($class) + $chain : $chain}]
      set first 0
    }
  }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

puts [format "%-30s %10s %10s" Class Endpoints Buffers]
foreach class [lsort [array names count]] {
  puts [format "%-30s %10d %10d" $class $count($class) [expr {[info exists buffers_of($class)] ? $buffers_of($class) : 0}]]
}
puts "hold buffers $buffers"
