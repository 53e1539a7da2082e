# ==============================================================================
# sram_clocks.tcl
# SRAM clocks of the tree against the register leaves
# ==============================================================================

define_corners slow fast
foreach corner {slow fast} variable {SLOW_LIBS FAST_LIBS} {
  foreach lib $::env($variable) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(DB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Port delays count from the mean arrival of the built tree
set ::clock_tree_built 1
source $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

set block [ord::get_db_block]
set corners {slow fast}

# ------------------------------------------------------------------------------
# Readings
# ------------------------------------------------------------------------------

proc captured {command} {
  sta::redirect_string_begin
  eval $command
  sta::redirect_string_end
}

# Rise arrival of a clock at a pin, midway between early and late, in ps
proc arrival {clock pin corner} {
  set text [captured [list report_arrival -scene $corner -digits 3 $pin]]
  if {![regexp "\\($clock \\^\\) r (-?\[0-9\]\[0-9.\]*):(-?\[0-9\]\[0-9.\]*)" $text -> early late]} {
    error "no rise arrival of $clock at [get_full_name $pin] at the $corner corner"
  }
  expr {($early + $late) / 2.0}
}

# Worse of the late rise and fall slews at a pin, in ps
proc slew {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set worst 0.0
  foreach transition {rise fall} {
    set value [$vertex slew_scenes_string $transition [sta::find_scene $corner] max 0 3]
    if {![string is double -strict $value]} {
      error "no $transition slew at [get_full_name $pin] at the $corner corner"
    }
    set worst [expr {max($worst, $value)}]
  }
  return $worst
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc sta_pin {inst terminal} {
  get_pins -of_objects [get_cells [$inst getName]] -filter "lib_pin_name == $terminal"
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

# ------------------------------------------------------------------------------
# SRAM clock paths
# ------------------------------------------------------------------------------

# From each SRAM clock pin back through its buffers to the gate, and on to the
# repeater that feeds the gate
set paths {}
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    if {![get_property $pin is_clock]} {
      continue
    }
    set stages {}
    set gate NULL
    set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
    while {$gate eq "NULL"} {
      set source [driver $net]
      if {$source eq "NULL"} {
        error "[get_full_name $pin]: no clock gate ahead of this SRAM clock pin"
      }
      set cell [$source getInst]
      set input [input_iterm $cell]
      if {[[$cell getMaster] findMTerm ENA] ne "NULL"} {
        set gate $cell
        set input [$cell findITerm CLK]
      } elseif {![regexp {^(BUF|INV)} [[$cell getMaster] getName]]} {
        error "[get_full_name $pin]: [$cell getName] stands between the gate and the SRAM clock pin"
      }
      set stages [linsert $stages 0 [list $cell [[$input getMTerm] getName] [[$source getMTerm] getName]]]
      set net [$input getNet]
    }
    set source [driver $net]
    if {$source ne "NULL" && [regexp {^(BUF|INV)} [[[$source getInst] getMaster] getName]]} {
      set cell [$source getInst]
      set stages [linsert $stages 0 [list $cell [[[input_iterm $cell] getMTerm] getName] [[$source getMTerm] getName]]]
    }
    lappend paths [list $pin $gate $stages]
  }
}
if {![llength $paths]} {
  error "no SRAM clock pin found"
}

# ------------------------------------------------------------------------------
# Register leaves
# ------------------------------------------------------------------------------

# Clock pins of the registers of each clock, without clock gates and SRAMs
set macro_names [lmap inst $macros {$inst getName}]
set registers {}
foreach clock [all_clocks] {
  set pins {}
  foreach pin [all_registers -rise_clock [get_name $clock] -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_full_name $cell] in $macro_names || [string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    lappend pins $pin
  }
  dict set registers [get_name $clock] $pins
}

set arrivals {}
set means {}
foreach corner $corners {
  dict for {clock pins} $registers {
    set times {}
    foreach pin $pins {
      set time [arrival $clock $pin $corner]
      dict set arrivals $corner [get_full_name $pin] $time
      lappend times $time
    }
    dict set means $clock $corner [mean $times]
  }
}

# One tree level: a leaf buffer and its wire, from the buffer's input to the
# registers on its net, averaged over the leaf nets of the core clock
set levels {}
set leaf_nets {}
foreach pin [dict get $registers clk_core] {
  set net [[sta::sta_to_db_pin $pin] getNet]
  dict lappend leaf_nets [$net getName] [get_full_name $pin]
}
foreach corner $corners {
  set steps {}
  dict for {net_name pin_names} $leaf_nets {
    set source [driver [$block findNet $net_name]]
    if {$source eq "NULL" || ![string match BUF* [[[$source getInst] getMaster] getName]]} {
      continue
    }
    set input [input_iterm [$source getInst]]
    set start [arrival clk_core [sta_pin [$source getInst] [[$input getMTerm] getName]] $corner]
    lappend steps [expr {[mean [lmap name $pin_names {dict get $arrivals $corner $name}]] - $start}]
  }
  dict set levels $corner [mean $steps]
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

puts "SRAM clocks against the register leaves of clk_core"
puts ""
foreach corner $corners {
  puts [format "%-5s mean register arrival %6.1f ps over %d registers, one tree level %5.1f ps" $corner \
    [dict get $means clk_core $corner] [llength [dict get $registers clk_core]] [dict get $levels $corner]]
}

puts ""
puts [format "%-36s %8s %7s %7s %8s %7s %7s" "SRAM clock pin" SS_ps lead_ps levels FF_ps lead_ps levels]
foreach path $paths {
  lassign $path pin
  set row [format "%-36s" [get_full_name $pin]]
  foreach corner $corners {
    set time [arrival clk_core $pin $corner]
    set lead [expr {[dict get $means clk_core $corner] - $time}]
    append row [format " %8.1f %7.1f %7.2f" $time $lead [expr {$lead / [dict get $levels $corner]}]]
  }
  puts $row
}

# Every pin of the path from the repeater to the SRAM, at the slow corner
puts ""
puts "Clock path of each SRAM pin at SS: arrival and transition at every pin, limit 80 ps"
set worst_slew 0.0
foreach path $paths {
  lassign $path pin gate stages
  puts [get_full_name $pin]
  foreach stage $stages {
    lassign $stage cell input output
    foreach terminal [list $input $output] {
      set stage_pin [sta_pin $cell $terminal]
      set value [slew $stage_pin slow]
      set worst_slew [expr {max($worst_slew, $value)}]
      puts [format "  %-52s %-26s %8.1f %6.1f" [get_full_name $stage_pin] [[$cell getMaster] getName] \
        [arrival clk_core $stage_pin slow] $value]
    }
  }
  set value [slew $pin slow]
  set worst_slew [expr {max($worst_slew, $value)}]
  puts [format "  %-52s %-26s %8.1f %6.1f" [get_full_name $pin] SRAM [arrival clk_core $pin slow] $value]
}
puts [format "worst transition on the SRAM clock paths at SS: %.1f ps" $worst_slew]

# Every pin of the core clock's tree, through its buffers and gates
set queue [list [$block findNet [get_full_name [get_property [get_clocks clk_core] sources]]]]
set seen {}
set count 0
set worst_tree 0.0
set worst_pin ""
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    set value [slew [sta::db_to_sta_pin $iterm] slow]
    incr count
    if {$value > $worst_tree} {
      set worst_tree $value
      set worst_pin [$iterm getName]
    }
    set cell [$iterm getInst]
    if {[$iterm isInputSignal] && ([regexp {^(BUF|INV)} [[$cell getMaster] getName]] || [[$cell getMaster] findMTerm ENA] ne "NULL")} {
      foreach other [$cell getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          lappend queue [$other getNet]
        }
      }
    }
  }
}
puts [format "worst transition on the clk_core tree at SS: %.1f ps at %s, over %d pins" $worst_tree $worst_pin $count]

# Enables captured at the gates, at the slow corner
puts ""
puts [format "%-52s %8s %8s %8s %8s  %s" "SRAM gate enable at SS" slack_ps data_ps need_ps clock_ps "start"]
foreach gate [lsort -unique [lmap path $paths {lindex $path 1}]] {
  set enable [sta_pin $gate ENA]
  set found [lindex [find_timing_paths -path_delay max -to $enable -corner slow] 0]
  if {$found eq ""} {
    error "no setup path to [get_full_name $enable]"
  }
  puts [format "%-52s %8.1f %8.1f %8.1f %8.1f  %s" [get_full_name $enable] [get_property $found slack] \
    [get_property $found arrival] [get_property $found required] [arrival clk_core [sta_pin $gate CLK] slow] \
    [get_full_name [get_property $found startpoint]]]
}

# Hold at FF and setup at SS into each SRAM's inputs
puts ""
puts [format "%-28s %10s %10s  %s" "SRAM inputs" hold_FF_ps setup_SS_ps "worst hold end"]
foreach inst $macros {
  set inputs {}
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    if {![get_property $pin is_clock]} {
      lappend inputs $pin
    }
  }
  set hold [lindex [find_timing_paths -path_delay min -to $inputs -corner fast] 0]
  set setup [lindex [find_timing_paths -path_delay max -to $inputs -corner slow] 0]
  if {$hold eq "" || $setup eq ""} {
    error "no path into the inputs of [$inst getName]"
  }
  puts [format "%-28s %10.1f %10.1f  %s" [$inst getName] [get_property $hold slack] [get_property $setup slack] \
    [get_full_name [get_property $hold endpoint]]]
}

# ------------------------------------------------------------------------------
# Port registers
# ------------------------------------------------------------------------------

# Registers on port paths against the mean of their clock, as the clock check
# of the flow measures them
set port_names {m_axi_* desc_* irq_* reg_* scan_in* scan_out*}
set port_registers {}
set register_pins {}
dict for {clock pins} $registers {
  foreach pin $pins {
    dict set register_pins [get_full_name $pin] $clock
  }
}
foreach endpoint [get_fanout -from [get_ports $port_names -filter "direction == input"] -endpoints_only -flat] {
  if {[get_property $endpoint is_port]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells -of_objects $endpoint]] {
    if {[dict exists $register_pins [get_full_name $pin]]} {
      dict set port_registers [get_full_name $pin] 1
    }
  }
}
foreach start [get_fanin -to [get_ports $port_names -filter "direction == output"] -startpoints_only -flat] {
  if {![get_property $start is_port] && [dict exists $register_pins [get_full_name $start]]} {
    dict set port_registers [get_full_name $start] 1
  }
}

puts ""
puts [format "%-14s %-8s %-6s %6s %9s %9s  %s" "" clock corner ports mean_ps worst_ps "worst port register"]
foreach clock [dict keys $registers] {
  foreach corner $corners {
    set worst 0.0
    set worst_pin ""
    set count 0
    set mean [dict get $means $clock $corner]
    foreach pin_name [dict keys $port_registers] {
      if {[dict get $register_pins $pin_name] ne $clock} {
        continue
      }
      incr count
      set offset [expr {[dict get $arrivals $corner $pin_name] - $mean}]
      if {abs($offset) > abs($worst)} {
        set worst $offset
        set worst_pin $pin_name
      }
    }
    puts [format "port registers %-8s %-6s %6d %9.1f %+9.1f  %s" $clock $corner $count $mean $worst $worst_pin]
  }
}
