# ==============================================================================
# hold_causes.tcl
# Hold buffers by the timing of the path they delay
# ==============================================================================

# ------------------------------------------------------------------------------
# Design at the fast corner
# ------------------------------------------------------------------------------

foreach lib [concat $::env(LIBS) $::env(SRAM_LIBS)] {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(STD_LEFS) $::env(SRAM_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)
read_spef $::env(SPEF)
read_sdc $::env(SDC)

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Netlist walks
# ------------------------------------------------------------------------------

proc is_hold {inst} { string match hold* [$inst getName] }

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clock_iterm {inst} {
  foreach name {CLK clk wclk} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

# The clock gate above a register or SRAM, or root
proc gate_of {inst} {
  set net [[clock_iterm $inst] getNet]
  while {$net ne "NULL"} {
    set drv [driver $net]
    if {$drv eq "NULL"} {
      return root
    }
    set cell [$drv getInst]
    if {![regexp {^(BUF|INV)} [[$cell getMaster] getName]]} {
      return [$cell getName]
    }
    set net [input_net $cell]
  }
  return root
}

proc db_inst {pin} {
  set name [get_full_name $pin]
  set slash [string last / $name]
  if {$slash < 0} {
    return NULL
  }
  return [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]]]
}

# Early rise arrival of the clock at a pin, in ps
proc clock_arrival {pin} {
  sta::redirect_string_begin
  report_arrival $pin
  set text [sta::redirect_string_end]
  if {![regexp {\^\) r ([-0-9.]+):} $text -> early]} {
    error "no rising clock arrival at [get_full_name $pin]"
  }
  return $early
}

proc kind {master} {
  if {[regexp {^(SDF|DFF)} $master]} {
    return register
  }
  if {[string match fake* $master]} {
    return SRAM
  }
  return logic
}

# ------------------------------------------------------------------------------
# Each chain of hold buffers and the worst early path through its ends
# ------------------------------------------------------------------------------

set rows {}
set buffers 0
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  incr buffers
  set drv [driver [input_net $inst]]
  if {$drv ne "NULL" && [is_hold [$drv getInst]]} {
    continue
  }

  set chain 0
  set ends {}
  set queue [list $inst]
  while {[llength $queue]} {
    set queue [lassign $queue buffer]
    incr chain
    set net [output_net $buffer]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[is_hold [$iterm getInst]]} {
        lappend queue [$iterm getInst]
      } else {
        lappend ends [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend ends [get_ports [string map {[ \\[ ] \\]} [$bterm getName]]]
    }
  }

  set share [expr {double($chain) / [llength $ends]}]
  foreach end $ends {
    set path_end [lindex [find_timing_paths -path_delay min -through $end -group_path_count 1] 0]
    if {$path_end eq ""} {
      set pin_name [lindex [split [get_full_name $end] /] end]
      lappend rows [list "untimed in this mode, $pin_name" $share 0.0 "" ""]
      continue
    }
    set slack [expr {[$path_end slack] * 1e12}]
    set end_pin [$path_end pin]
    set start_pin [get_property $path_end startpoint]
    set points [[$path_end path] pins]
    set launch_clock [lindex $points [expr {[lsearch -exact $points $start_pin] + 1}]]

    set start [db_inst $start_pin]
    set finish [db_inst $end_pin]
    set from [expr {$start eq "NULL" ? "input port" : [kind [[$start getMaster] getName]]}]
    set to [expr {$finish eq "NULL" ? "output port" : [kind [[$finish getMaster] getName]]}]
    if {$to eq "register" && [string match */SI [get_full_name $end_pin]]} {
      set to "scan input"
    }

    set difference ""
    set gates ""
    if {$from ne "input port" && $to ne "output port"} {
      set launch [clock_arrival $launch_clock]
      set capture [clock_arrival [sta::find_pin "[$finish getName]/[[[clock_iterm $finish] getMTerm] getName]"]]
      set difference [expr {$capture - $launch}]
      set gates [list [gate_of $start] [gate_of $finish]]
    }
    lappend rows [list "$from to $to" $share $slack $difference $gates]
  }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

puts "Hold buffers by the path they delay, at FF with extracted parasitics"
puts "Difference: capture clock less launch clock, early arrivals, in ps"
puts ""
puts [format "%-32s %9s %8s %10s %10s" Class Endpoints Buffers "Slack" "Difference"]
foreach class [lsort -unique [lmap row $rows {lindex $row 0}]] {
  set count 0
  set share 0.0
  set slack 0.0
  set differences {}
  foreach row $rows {
    lassign $row name part end_slack difference
    if {$name ne $class} {
      continue
    }
    incr count
    set share [expr {$share + $part}]
    set slack [expr {$slack + $end_slack}]
    if {$difference ne ""} {
      lappend differences $difference
    }
  }
  set mean_difference [expr {[llength $differences] ? [format %10.1f [expr {[tcl::mathop::+ {*}$differences] / [llength $differences]}]] : [format %10s -]}]
  puts [format "%-32s %9d %8.0f %10.1f %s" $class $count $share [expr {$slack / $count}] $mean_difference]
}
puts ""

# Register paths between two clock gates, by gate pair
set pairs {}
foreach row $rows {
  lassign $row name part end_slack difference gates
  if {[llength $gates] == 2 && [lindex $gates 0] ne [lindex $gates 1]} {
    dict lappend pairs $gates $difference
  }
}
puts "Gate pairs with the most endpoints"
foreach gates [lrange [lsort -command {apply {{a b} {expr {[llength [dict get $::pairs $b]] - [llength [dict get $::pairs $a]]}}}} [dict keys $pairs]] 0 9] {
  set values [dict get $pairs $gates]
  puts [format "  %4d  %+6.1f  %s -> %s" [llength $values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] {*}$gates]
}
puts ""
puts "hold buffers $buffers"
