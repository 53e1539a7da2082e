# ==============================================================================
# clock_skew.tcl
# Clock skew, insertion delay and slew of the final layout
# ==============================================================================

set mode    $::env(MODE)
set sdc     $::env(SDC)
set window  [expr {[info exists ::env(WINDOW_PS)] ? $::env(WINDOW_PS) : 30.0}]
set typical_slew_limit 60.0

# ------------------------------------------------------------------------------
# Design and parasitics
# ------------------------------------------------------------------------------

define_corners slow typical fast
foreach corner {slow typical fast} variable {SLOW_LIBS TYPICAL_LIBS FAST_LIBS} {
  foreach lib $::env($variable) {
    read_liberty -corner $corner $lib
  }
}

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(STD_LEFS) $::env(SRAM_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)

# Each corner reads the extracted wires, or the placement's estimate where
# nothing is routed yet
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef [file join $::env(WORK) clock_skew_$mode.spef]
file delete $spef
write_spef $spef
if {[file exists $spef]} {
  set wires "extracted wires"
  foreach corner {slow typical fast} {
    read_spef -corner $corner $spef
  }
} else {
  set wires "placement estimates"
  estimate_parasitics -placement
}

# Port delays count from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Clock pins
# ------------------------------------------------------------------------------

# Text of a report, for the figures in it
proc captured {command} {
  sta::redirect_string_begin
  eval $command
  sta::redirect_string_end
}

# Rise arrival of a clock at a pin, midway between early and late, in ps
proc arrival {clock pin corner} {
  set text [captured [list report_arrival -scene $corner -digits 3 $pin]]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

# Late rise slew at a pin, in ps
proc rise_slew {pin corner} {
  set text [captured [list report_slews -scenes $corner -digits 3 $pin]]
  if {![regexp {\^ ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return 0.0
  }
  return $late
}

# Clock pins of the SRAMs
set sram_pins {}
set sram_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set cell [get_cells [$inst getName]]
    dict set sram_cells [get_full_name $cell] 1
    foreach pin [get_pins -of_objects $cell] {
      if {[sta::is_clock $pin]} {
        lappend sram_pins $pin
      }
    }
  }
}

# Clock gates and SRAMs are no registers of the tree
proc is_gate_or_macro {pin} {
  global sram_cells
  set cell [get_cells -of_objects $pin]
  expr {[dict exists $sram_cells [get_full_name $cell]] || [string match ICG* [get_property $cell ref_name]]}
}

# Registers at the ports, by the clock pins of their instances
set port_names {m_axi_* desc_* irq_* reg_* scan_in* scan_out*}
set port_registers {}
foreach endpoint [get_fanout -from [get_ports $port_names -filter "direction == input"] -endpoints_only -flat] {
  if {[get_property $endpoint is_port]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells -of_objects $endpoint]] {
    if {[sta::is_clock $pin]} {
      dict set port_registers [get_full_name $pin] 1
    }
  }
}
foreach start [get_fanin -to [get_ports $port_names -filter "direction == output"] -startpoints_only -flat] {
  if {![get_property $start is_port] && [sta::is_clock $start]} {
    dict set port_registers [get_full_name $start] 1
  }
}

# ------------------------------------------------------------------------------
# Measure
# ------------------------------------------------------------------------------

set report [open $::env(REPORT) w]
set failures {}

proc say {text} {
  global report
  puts $text
  puts $report $text
}

say "Clock tree of [current_design] in mode $mode, on $wires"
say ""
say [format "%-8s %-8s %6s %8s %8s %8s %7s %10s %10s %9s" \
  clock corner regs min_ps mean_ps max_ps skew_ps port_ps sram_ps slew_ps]

set reached 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  set pins {}
  foreach pin [all_registers -rise_clock $name -edge_triggered -clock_pins] {
    if {![is_gate_or_macro $pin]} {
      lappend pins $pin
    }
  }

  foreach corner {slow typical fast} {
    set times {}
    foreach pin $pins {
      set time [arrival $name $pin $corner]
      if {$time ne ""} {
        dict set times [get_full_name $pin] $time
      }
    }

    # Slew at the registers and SRAMs of this clock
    set slew 0.0
    set slew_pin ""
    foreach pin [concat $pins $sram_pins] {
      if {[arrival $name $pin $corner] eq ""} {
        continue
      }
      set value [rise_slew $pin $corner]
      if {$value > $slew} {
        set slew $value
        set slew_pin [get_full_name $pin]
      }
    }
    if {$corner eq "slow"} {
      incr reached [dict size $times]
    }
    if {![dict size $times]} {
      continue
    }
    set values [dict values $times]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set least [tcl::mathfunc::min {*}$values]
    set most  [tcl::mathfunc::max {*}$values]

    # Port registers against the mean
    set port_worst 0.0
    set port_pin ""
    dict for {pin time} $times {
      if {[dict exists $port_registers $pin] && abs($time - $mean) > abs($port_worst)} {
        set port_worst [expr {$time - $mean}]
        set port_pin $pin
      }
    }
    if {abs($port_worst) > $window} {
      lappend failures [format "%s %s %s: port register %s is %+.1f ps from the mean, over %.0f ps" \
        $mode $name $corner $port_pin $port_worst $window]
    }

    # SRAM clock pins against the mean
    set sram_worst ""
    foreach pin $sram_pins {
      set time [arrival $name $pin $corner]
      if {$time ne "" && ($sram_worst eq "" || abs($time - $mean) > abs($sram_worst))} {
        set sram_worst [expr {$time - $mean}]
      }
    }
    set sram_text -
    if {$sram_worst ne ""} {
      set sram_text [format %+.1f $sram_worst]
    }

    if {$corner eq "typical" && $slew > $typical_slew_limit} {
      lappend failures [format "%s %s typical: clock pin slew %.1f ps at %s, over %.0f ps" \
        $mode $name $slew $slew_pin $typical_slew_limit]
    }

    say [format "%-8s %-8s %6d %8.1f %8.1f %8.1f %7.1f %+10.1f %10s %9.1f" \
      $name $corner [dict size $times] $least $mean $most [expr {$most - $least}] $port_worst $sram_text $slew]
  }
}

# A clock gate whose test enable is held at 1 passes no clock edge in the
# timer, so in scan shift the registers behind the gates are not measured
set registers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    incr registers
  }
}
if {$reached < $registers} {
  say ""
  say "The timer reaches $reached of $registers registers in this mode; the rest sit behind clock gates held open by their test enable."
}

# ------------------------------------------------------------------------------
# Slew limit of the constraints on clock paths
# ------------------------------------------------------------------------------

# The limit is read from the constraints' text, since the timer keeps no
# separate record of a clock-path limit
set clock_limit ""
set stream [open $sdc]
foreach line [split [read $stream] \n] {
  if {[regexp {^\s*set_max_transition\s+([0-9.]+)\s+.*-clock_path} $line -> value]} {
    set clock_limit $value
  }
}
close $stream

say ""
if {$clock_limit eq ""} {
  say "The constraints set no slew limit on clock paths."
} else {
  set worst 0.0
  set worst_pin ""
  foreach corner {slow typical fast} {
    foreach pin [get_pins -hierarchical *] {
      if {![sta::is_clock $pin]} {
        continue
      }
      set slew [rise_slew $pin $corner]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin "[get_full_name $pin] at $corner"
      }
    }
  }
  say [format "Worst clock-path slew %.1f ps at %s, limit %.1f ps." $worst $worst_pin $clock_limit]
  if {$worst > $clock_limit} {
    lappend failures [format "%s: clock-path slew %.1f ps at %s, over %.1f ps" $mode $worst $worst_pin $clock_limit]
  }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

say ""
if {[llength $failures]} {
  foreach failure $failures {
    say "FAIL  $failure"
  }
} else {
  say "PASS  port registers within $window ps of the mean at every corner"
}
close $report
exit [expr {[llength $failures] ? 1 : 0}]
