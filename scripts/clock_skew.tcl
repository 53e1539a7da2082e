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

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The timer keeps no readable record of a clock-path slew limit, so the calls
# that set one are noted as the constraints are read, and so are the constants
set clock_limits {}
proc note_slew_limit {command operation} {
  global clock_limits
  set flags {}
  set words {}
  foreach word [lrange $command 1 end] {
    if {[regexp {^-[a-z_]+$} $word]} {
      lappend flags $word
    } else {
      lappend words $word
    }
  }
  if {"-data_path" in $flags && "-clock_path" ni $flags} {
    return
  }
  lassign $words value objects
  sta::parse_clk_cell_port_args $objects clocks cells ports
  set transitions {rise fall}
  if {"-rise" in $flags && "-fall" ni $flags} {
    set transitions rise
  } elseif {"-fall" in $flags && "-rise" ni $flags} {
    set transitions fall
  }
  foreach clock $clocks {
    foreach transition $transitions {
      set key [list [get_name $clock] $transition]
      if {![dict exists $clock_limits $key] || $value < [dict get $clock_limits $key]} {
        dict set clock_limits $key $value
      }
    }
  }
}
trace add execution ::sta::set_max_transition enter note_slew_limit

set case_objects {}
proc note_case {command operation} {
  global case_objects
  lappend case_objects {*}[lindex $command end]
}
trace add execution ::sta::set_case_analysis enter note_case

# Port delays count from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
trace remove execution ::sta::set_max_transition enter note_slew_limit
trace remove execution ::sta::set_case_analysis enter note_case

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
  if {![regexp "\\($clock \\^\\) r (-?\[0-9\]\[0-9.\]*):(-?\[0-9\]\[0-9.\]*)" $text -> early late]} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

# Late rise and fall slews at a pin, in ps
proc late_slews {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set slews {}
  foreach transition {rise fall} {
    set value [$vertex slew_scenes_string $transition $corner max 0 3]
    lappend slews [expr {[string is double -strict $value] ? $value : 0.0}]
  }
  return $slews
}

# Whether a clock reaches a pin, with both of its transitions there, and the
# rise arrival from its rising edge as the arrival proc gives it
proc reach {clock pin corner} {
  set text [captured [list report_arrival -scene $corner -digits 3 $pin]]
  set rise 0
  set fall 0
  foreach line [split $text \n] {
    if {[string first "($clock " $line] < 0} {
      continue
    }
    incr rise [regexp {\) r -?[0-9][0-9.]*:} $line]
    incr fall [regexp { f -?[0-9][0-9.]*:} $line]
  }
  set time ""
  if {[regexp "\\($clock \\^\\) r (-?\[0-9\]\[0-9.\]*):(-?\[0-9\]\[0-9.\]*)" $text -> early late]} {
    set time [expr {($early + $late) / 2.0}]
  }
  list [expr {$rise && $fall}] $time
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

# Every pin that a clock reaches in the netlist, with its kind, found from the
# timing graph whatever the constants disable
proc clock_network {clock} {
  set network {}
  set queue {}
  foreach source [get_property $clock sources] {
    lappend queue [sta::get_port_pin_error pin $source] source
  }
  for {set index 0} {$index < [llength $queue]} {incr index 2} {
    set pin  [lindex $queue $index]
    set kind [lindex $queue $index+1]
    set name [get_full_name $pin]
    if {[dict exists $network $name]} {
      continue
    }
    set wires {}
    set arcs {}
    set sink 0
    set checks 0
    foreach vertex [$pin vertices] {
      set edges [$vertex out_edge_iterator]
      while {[$edges has_next]} {
        set edge [$edges next]
        switch -- [$edge role] {
          wire            { lappend wires [$edge to_pin] }
          combinational   { lappend arcs [$edge to_pin] }
          setup - hold    { set checks 1 }
          "Reg Clk to Q" -
          "Latch En to Q" { set sink 1 }
        }
      }
      $edges finish
    }

    # A write clock has checks and no arc out
    if {!$sink && $checks && ![llength $arcs]} {
      set sink 1
    }
    if {$sink} {
      set kind [expr {[dict exists $::sram_cells [get_full_name [$pin instance]]] ? "sram" : "register"}]
    } elseif {[llength $arcs] && $checks} {
      set kind gate
    } elseif {[llength $arcs] && $kind ne "source"} {
      set kind [expr {[is_buffer $pin [lindex $arcs 0]] ? "tree" : "other"}]
    }
    dict set network $name [list $pin $kind]
    if {$sink} {
      continue
    }
    foreach next $wires {
      lappend queue $next load
    }
    foreach next $arcs {
      lappend queue $next $kind
    }
  }

  # Loads that lead nowhere
  dict for {name entry} $network {
    lassign $entry pin kind
    if {$kind eq "load"} {
      dict set network $name [list $pin other]
    }
  }
  return $network
}

# A buffer or inverter passes its one input to its output
proc is_buffer {input output} {
  set function [[$output liberty_port] function]
  set name [[$input liberty_port] name]
  expr {$function eq $name || $function eq "!$name"}
}

set networks {}
foreach clock [all_clocks] {
  dict set networks [get_name $clock] [clock_network $clock]
}

# Registers at the ports, by the clock pins of their instances
set sink_pins {}
dict for {clock network} $networks {
  dict for {name entry} $network {
    if {[lindex $entry 1] eq "register"} {
      dict set sink_pins $name 1
    }
  }
}
set port_names {m_axi_* desc_* irq_* reg_* scan_in* scan_out*}
set port_registers {}
foreach endpoint [get_fanout -from [get_ports $port_names -filter "direction == input"] -endpoints_only -flat] {
  if {[get_property $endpoint is_port]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells -of_objects $endpoint]] {
    if {[dict exists $sink_pins [get_full_name $pin]]} {
      dict set port_registers [get_full_name $pin] 1
    }
  }
}
foreach start [get_fanin -to [get_ports $port_names -filter "direction == output"] -startpoints_only -flat] {
  if {![get_property $start is_port] && [dict exists $sink_pins [get_full_name $start]]} {
    dict set port_registers [get_full_name $start] 1
  }
}

# ------------------------------------------------------------------------------
# Clock gates held open by constants
# ------------------------------------------------------------------------------

# In scan shift the constants hold SE of every ICG at 1, so the condition
# ENA+(!ENA*SE) of its falling CLK->GCLK arc is true and OpenSTA disables the
# unconditional arc beside it, the only one that passes a rising edge. The
# constants that reach the gate enables are therefore lifted for this report and
# the closed-gate arc (!ENA*!SE) is disabled by hand. The Liberty has one CLK->GCLK
# rise table whatever the enable and an unconditional fall table equal to the open
# gate's (checked below on the arc delays), so every figure behind a gate is that
# of the open gate.
set held_gates {}
set enable_pins {}
set closed_arcs {}
dict for {clock network} $networks {
  dict for {name entry} $network {
    lassign $entry pin kind
    if {$kind ne "gate" || [$pin is_driver]} {
      continue
    }
    set default ""
    set open {}
    set closed {}
    set enables {}
    foreach edge [get_timing_edges -from $pin] {
      switch -- [$edge role] {
        combinational {
          if {[$edge cond] eq ""} {
            set default $edge
          } elseif {[$edge is_disabled_constant]} {
            lappend closed $edge
          } else {
            lappend open $edge
          }
        }
        setup - hold {
          lappend enables [$edge to_pin]
        }
      }
    }
    if {$default ne "" && [$default is_disabled_constant] && [llength $open]} {
      dict set held_gates $name [list $default [lindex $open 0]]
      lappend enable_pins {*}$enables
      lappend closed_arcs {*}$closed
    }
  }
}

if {[dict size $held_gates]} {
  set fanin {}
  foreach start [get_fanin -to $enable_pins -startpoints_only -flat -trace_arcs all] {
    dict set fanin [get_full_name $start] 1
  }
  set lifted {}
  foreach object [lsort -unique $case_objects] {
    if {[dict exists $fanin [get_full_name $object]]} {
      unset_case_analysis $object
      lappend lifted [get_full_name $object]
    }
  }
  foreach edge $closed_arcs {
    sta::disable_edge $edge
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

if {[dict size $held_gates]} {
  say "[dict size $held_gates] clock gates are held open by constants on [join $lifted {, }], which are lifted"
  say "for this report, with the closed-gate arcs disabled."
  say ""
}

say [format "%-8s %-8s %6s %8s %8s %8s %7s %10s %10s %9s" \
  clock corner regs min_ps mean_ps max_ps skew_ps port_ps sram_ps slew_ps]

set corners {slow typical fast}
set reached 0
set network_rows {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set network [dict get $networks $name]
  set pins {}
  foreach pin [all_registers -rise_clock $name -edge_triggered -clock_pins] {
    if {![is_gate_or_macro $pin]} {
      lappend pins $pin
    }
  }

  foreach corner $corners {

    # Arrival and slew at every pin of the clock network
    set read 0
    set missing {}
    set worst 0.0
    set worst_pin ""
    set slews {}
    set arrivals {}
    dict for {pin_name entry} $network {
      set pin [lindex $entry 0]
      lassign [reach $name $pin $corner] reached_pin time
      dict set arrivals $pin_name $time
      if {!$reached_pin} {
        lappend missing $pin_name
        continue
      }
      incr read
      set pair [late_slews $pin $corner]
      dict set slews $pin_name $pair
      set slew [tcl::mathfunc::max {*}$pair]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin $pin_name
      }
    }
    lappend network_rows [list $name $corner [dict size $network] $read $worst $worst_pin $missing $slews]

    set times {}
    foreach pin $pins {
      set pin_name [get_full_name $pin]
      if {[dict exists $arrivals $pin_name]} {
        set time [dict get $arrivals $pin_name]
      } else {
        set time [arrival $name $pin $corner]
      }
      if {$time ne ""} {
        dict set times [get_full_name $pin] $time
      }
    }

    # Slew at the registers and SRAMs of this clock
    set slew 0.0
    set slew_pin ""
    foreach pin [concat $pins $sram_pins] {
      set pin_name [get_full_name $pin]
      if {![dict exists $slews $pin_name]} {
        continue
      }
      set value [lindex [dict get $slews $pin_name] 0]
      if {$value > $slew} {
        set slew $value
        set slew_pin $pin_name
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
      set pin_name [get_full_name $pin]
      if {[dict exists $arrivals $pin_name]} {
        set time [dict get $arrivals $pin_name]
      } else {
        set time [arrival $name $pin $corner]
      }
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

# Lifted gates pass a rising edge, and fall as the open gate does
dict for {name arcs} $held_gates {
  lassign $arcs default open
  if {[$default is_disabled_constant]} {
    lappend failures "$mode: clock gate [file dirname $name] still passes no rising edge"
    continue
  }

  # The unconditional fall must match the open gate's at every corner
  foreach arc [$default timing_arcs] {
    if {[$arc to_edge_name] ne "fall"} {
      continue
    }
    set unconditional [$default arc_delays $arc]
    set gate_open [$open arc_delays [lindex [$open timing_arcs] 0]]
    foreach one $unconditional other $gate_open {
      if {abs($one - $other) > 1e-15} {
        lappend failures "$mode: clock gate [file dirname $name] falls later or earlier than its open gate, so its figures are not those of shift"
        break
      }
    }
  }
}

# Every register must see its clock in this mode
set registers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    incr registers
  }
}
say ""
say "The timer reaches $reached of $registers registers in this mode."
if {$reached != $registers} {
  lappend failures "$mode: the timer reaches $reached of $registers registers"
}

# ------------------------------------------------------------------------------
# Slew on clock paths
# ------------------------------------------------------------------------------

say ""
say [format "%-8s %-8s %-9s %7s %7s %8s %9s  %s" clock corner kind network read slew_ps limit_ps worst_pin]
foreach row $network_rows {
  lassign $row name corner size read worst worst_pin missing slews
  set network [dict get $networks $name]

  # Pins read, by kind
  set kinds {}
  set totals {}
  set others {}
  dict for {pin_name entry} $network {
    set kind [lindex $entry 1]
    if {$kind eq "other"} {
      lappend others $pin_name
    }
    dict incr totals $kind
    dict incr kinds $kind 0
    if {[dict exists $slews $pin_name]} {
      dict incr kinds $kind
    }
  }

  set limit ""
  foreach transition {rise fall} {
    if {[dict exists $clock_limits [list $name $transition]]} {
      set value [dict get $clock_limits [list $name $transition]]
      if {$limit eq "" || $value < $limit} {
        set limit $value
      }
    }
  }
  set limit_text [expr {$limit eq "" ? "none" : [format %.1f $limit]}]
  say [format "%-8s %-8s %-9s %7d %7d %8.1f %9s  %s" $name $corner all $size $read $worst $limit_text $worst_pin]
  dict for {kind count} $kinds {
    say [format "%-8s %-8s %-9s %7d %7d" "" "" $kind [dict get $totals $kind] $count]
  }
  if {$corner eq "slow" && [llength $others]} {
    say "                  other: [join [lrange $others 0 9] {, }]"
  }

  if {$read == 0 || $read < $size} {
    lappend failures [format "%s %s %s: clock slew read at %d of %d pins of the clock network, %s not reached" \
      $mode $name $corner $read $size [join [lrange $missing 0 2] ", "]]
  }
  if {$limit eq ""} {
    lappend failures "$mode $name $corner: the constraints set no clock-path slew limit"
    continue
  }

  # Each pin over the limit, rise against the rise limit and fall against the fall one
  dict for {pin_name pair} $slews {
    foreach transition {rise fall} value $pair {
      if {![dict exists $clock_limits [list $name $transition]]} {
        continue
      }
      set bound [dict get $clock_limits [list $name $transition]]
      if {$value > $bound} {
        lappend failures [format "%s %s %s: clock-path slew %.1f ps (%s) at %s, over %.1f ps" \
          $mode $name $corner $value $transition $pin_name $bound]
      }
    }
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
  say "PASS  clock-path slew within its limit at every pin, and port registers within $window ps of the mean"
}
close $report
exit [expr {[llength $failures] ? 1 : 0}]
