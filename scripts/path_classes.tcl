# ==============================================================================
# path_classes.tcl
# Worst setup path of each path class
# ==============================================================================

foreach lib [concat $::env(STD_LIBS) $::env(SRAM_LIBS)] {
  read_liberty $lib
}
read_db $::env(DB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Placed layouts are timed with ideal clocks. Once the tree is built, the port
# delays count from its mean arrival, as in the flow's repair.
if {$::env(STAGE) eq "placement"} {
  read_sdc $::env(SDC)
  estimate_parasitics -placement
} else {
  set ::clock_tree_built 1
  source $::env(SDC)
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
}

# ------------------------------------------------------------------------------
# Classes
# ------------------------------------------------------------------------------

# Each class is a test on the start and end pin names, tried in this order
set classes {
  reset_gate     {[string match rst_core_n $from] && [string match m_axi_* $to]}
  axi_ready      {[string match m_axi_* $from] || [string match desc_* $from]}
  axi_out        {[string match m_axi_* $to] || [string match desc_* $to] || [string match irq_* $to]}
  register_port  {[regexp {^(reg_|u_regport|u_regs)} $from] || [regexp {^(reg_|u_regport)} $to]}
  sram_read      {[regexp {u_macro/} $from]}
  sram_write     {[regexp {u_macro/} $to]}
  gate_enable    {[regexp {u_icg/} $to]}
  matrix         {[string match u_gamut* $to]}
  gain           {[string match u_gain* $to]}
  histogram      {[string match u_stats* $to]}
  reconstruction {[string match u_lane* $to] || [string match u_fetch* $to]}
  other          {1}
}

# Enables of the clock gates that drive SRAM clock pins, found back from each
# pin through the buffers after the gate, make the first class where a layout
# has such gates, so that every path to them counts there.
proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

set sram_enables {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    if {![get_property $pin is_clock]} {
      continue
    }
    set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
    while {$net ne "NULL"} {
      set source NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set source [$iterm getInst]
        }
      }
      if {$source eq "NULL"} {
        break
      }
      if {[[$source getMaster] findMTerm ENA] ne "NULL"} {
        dict set sram_enables [get_full_name [get_pins -of_objects [get_cells [$source getName]] -filter "lib_pin_name == ENA"]] 1
        break
      }
      if {![regexp {^(BUF|INV)} [[$source getMaster] getName]]} {
        break
      }
      set net [input_net $source]
    }
  }
}
if {[dict size $sram_enables]} {
  set classes [linsert $classes 0 sram_enable {[dict exists $sram_enables $to]}]
}

set worst {}
set failing {}
set examples {}
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set from  [get_full_name [get_property $path startpoint]]
  set to    [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  foreach {class test} $classes {
    if {[expr $test]} {
      break
    }
  }
  if {![dict exists $worst $class] || $slack < [dict get $worst $class]} {
    dict set worst $class $slack
    dict set examples $class "$from -> $to"
  }
  if {$slack < 0} {
    dict incr failing $class
  }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

puts [format "%-15s %9s %8s  %s" class "worst ps" failing "worst path"]
foreach {class test} $classes {
  if {![dict exists $worst $class]} {
    puts [format "%-15s %9s %8s" $class - 0]
    continue
  }
  set count [expr {[dict exists $failing $class] ? [dict get $failing $class] : 0}]
  puts [format "%-15s %9.1f %8d  %s" $class [dict get $worst $class] $count [dict get $examples $class]]
}
report_worst_slack -max
report_tns
