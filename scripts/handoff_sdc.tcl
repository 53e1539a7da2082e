# ==============================================================================
# handoff_sdc.tcl
# Constraints of one mode with plain port delays
# ==============================================================================

set corners {SS TT FF}

# ------------------------------------------------------------------------------
# Clock arrivals by corner
# ------------------------------------------------------------------------------

# Each file holds, for every clock, the reference register that the helper
# chose at that corner, the mean arrival and the register's own arrivals
set rows {}
foreach corner $corners {
  set file [string map [list %CORNER% $corner] $::env(ARRIVALS)]
  set channel [open $file]
  foreach line [split [string trim [read $channel]] \n] {
    if {[llength [split $line \t]] != 5} {
      error "$file: unparsed line '$line'"
    }
    lassign [split $line \t] clock pin mean early late
    dict set arrival $clock $corner [dict create pin $pin mean $mean early $early late $late]
    lappend rows [format "#   %-9s %-6s %7.1f %7.1f %7.1f  %s" $clock $corner $mean $early $late $pin]
  }
  close $channel
}

set text [read [open $::env(CONSTRAINTS)]]

# Each variable set from the helper names one clock
set edges [regexp -all -inline -line {^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]} $text]
if {![llength $edges]} {
  error "$::env(CONSTRAINTS) takes no clock arrival from the helper"
}
set clock_of {}
foreach {line variable clock} $edges {
  if {![dict exists $arrival $clock]} {
    error "no arrivals of $clock"
  }
  dict set clock_of $variable $clock
}

# ------------------------------------------------------------------------------
# Plain constraints
# ------------------------------------------------------------------------------

# Largest gap between the late arrival at SS and the early one at FF
set spread 0.0
dict for {clock corners} $arrival {
  set spread [expr {max($spread, [dict get $corners SS late] - [dict get $corners FF early])}]
}

set derivation [join [list \
  "# Port delays count from the clock's arrival at the register nearest its mean" \
  "# arrival, which sign-off chose at each corner. The arrivals were read on the" \
  "# routed block with its extracted parasitics, one corner at a time, in ps." \
  "# Each -max value adds the late arrival at SS to the budget and each -min" \
  "# value the early arrival at FF, and output delays subtract them, so that" \
  "# setup at SS and hold at FF are timed as at sign-off. Elsewhere (setup at" \
  "# FF and TT, hold at SS and TT) input delays are pessimistic and output" \
  "# delays optimistic by the difference between the arrivals, at most" \
  [format "# %.1f ps. The block's own constraints time those exactly. A path" $spread] \
  "# under set_max_delay -ignore_clock_latency that ends at an output (from" \
  "# rst_core_n) loses the reference arrival at sign-off and keeps it here, so" \
  "# it gets the late arrival at SS more." \
  "#" \
  "#   Clock     Corner    Mean   Early    Late  Reference register" \
  {*}$rows] \n]

# The grade's settings, such as the core period and the port budgets, are
# worked out here and written as plain values
set grade [interp create -safe]
$grade eval [list array set env [array get ::env CORE_PERIOD_PS]]
set values {}

set lines {}
set noted 0
set last_uncertainty -1
foreach line [split [string trimright $text] \n] {
  if {[regexp {^source\s+\S*sdc\.tcl} $line]} {
    continue
  }
  if {[regexp {^(set\s+\w+\s+\[(expr|dict)\s|lassign\s)} $line]} {
    set before [$grade eval {info vars}]
    $grade eval $line
    foreach name [$grade eval {info vars}] {
      if {$name in $before} {
        continue
      }
      set value [$grade eval [list set $name]]
      if {[llength $value] != 1} {
        continue
      }
      dict set values $name $value
      lappend lines [format "set %-11s %s" $name $value]
    }
    continue
  }
  if {[regexp {^set\s+\w+\s+\[at_mean_arrival} $line]} {
    if {!$noted} {
      lappend lines $derivation
      set noted 1
    }
    continue
  }
  if {[regexp {^(set_(input|output)_delay)\s+\{\*\}\$(\w+)\s+-(max|min)\s+([-0-9.]+|\$\w+)\s+(.*)$} $line \
        -> command direction variable side budget ports]} {
    if {[string index $budget 0] eq "\$"} {
      set budget [dict get $values [string range $budget 1 end]]
    }
    set clock [dict get $clock_of $variable]
    if {$side eq "max"} {
      set latency [dict get $arrival $clock SS late]
    } else {
      set latency [dict get $arrival $clock FF early]
    }
    set value [expr {$direction eq "input" ? $budget + $latency : $budget - $latency}]
    set line [format "%-16s -clock %-8s -%s %-7.1f %s" $command $clock $side $value $ports]
  }
  lappend lines $line
  if {[regexp {^set_clock_uncertainty} $line]} {
    set last_uncertainty [llength $lines]
  }
}

if {$last_uncertainty < 0} {
  error "$::env(CONSTRAINTS) sets no clock uncertainty, after which the tree is declared"
}
set lines [linsert $lines $last_uncertainty "" "# The clock tree is built" "set_propagated_clock \[all_clocks\]"]

# The banner stays on top, the origin follows it
set origin [list \
  "" \
  "# Written by make handoff from $::env(CONSTRAINTS) and $::env(DATABASE)." \
  "# It needs no helper: the port delays are plain values, derived below."]
set lines [linsert $lines 4 {*}$origin]

set result [join $lines \n]
foreach leftover {at_mean_arrival mean_clock_arrival sdc.tcl "\{*\}\$"} {
  if {[string first $leftover $result] >= 0} {
    error "the plain constraints still hold '$leftover'"
  }
}

set out [open $::env(OUT) w]
puts $out $result
close $out
