# ==============================================================================
# scan_stitch.tcl
# Scan chains stitched by placement
# ==============================================================================

# Chains 0 to 6 hold the clk_core flops in equal shares and chain 7 the clk_reg
# flops. A scan hop between flops of two clock gates crosses two branches of the
# tree, and their skew at the fast corner needs hold buffers, so the flops of one
# gate follow each other and the chain changes gate as seldom as it can.

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Scan flops by clock
# ------------------------------------------------------------------------------

proc scan_flops {clock} {
  global domain
  set flops {}
  foreach cell [all_registers -clock $clock -edge_triggered] {
    set inst [[ord::get_db_block] findInst [get_full_name $cell]]
    set domain([$inst getName]) $clock
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

set core_flops [scan_flops clk_core]
set reg_flops  [scan_flops clk_reg]

set all_scan 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr all_scan
  }
}
if {$all_scan != [llength $core_flops] + [llength $reg_flops]} {
  utl::error FLW 905 "Of $all_scan scan flops, [llength $core_flops] are on clk_core and [llength $reg_flops] on clk_reg."
}

# ------------------------------------------------------------------------------
# Order by clock gate, then by place
# ------------------------------------------------------------------------------

proc x_of {inst} { lindex [$inst getLocation] 0 }
proc y_of {inst} { lindex [$inst getLocation] 1 }

proc by_key {flops key} {
  lmap pair [lsort -integer -index 0 [lmap inst $flops { list [$key $inst] $inst }]] { lindex $pair 1 }
}

# Columns of the given width from west to east, up the first and down the next
proc serpentine {flops width} {
  set columns [dict create]
  foreach inst $flops {
    dict lappend columns [expr {[x_of $inst] / $width}] $inst
  }
  set order {}
  set up 1
  foreach column [lsort -integer [dict keys $columns]] {
    set climb [by_key [dict get $columns $column] y_of]
    lappend order {*}[expr {$up ? $climb : [lreverse $climb]}]
    set up [expr {!$up}]
  }
  return $order
}

# The clock gate that drives a flop's clock pin, or the clock root
proc clock_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return [[$iterm getInst] getName]
    }
  }
  return root
}

# Gates follow each other along a serpentine of their centres, 20 um columns;
# the flops of one gate along a serpentine of 5 um columns
proc gate_order {flops} {
  set groups [dict create]
  foreach inst $flops {
    dict lappend groups [clock_gate $inst] $inst
  }
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set centres {}
  dict for {gate members} $groups {
    set x 0
    set y 0
    foreach inst $members {
      incr x [x_of $inst]
      incr y [y_of $inst]
    }
    set count [llength $members]
    lappend centres [list [expr {$x / $count / (20 * $units)}] [expr {$y / $count}] $gate]
  }
  set order {}
  set up 1
  set previous ""
  foreach column [lsort -integer -unique [lmap centre $centres { lindex $centre 0 }]] {
    set in_column [lsort -integer -index 1 [lsearch -all -inline -index 0 -integer $centres $column]]
    if {!$up} {
      set in_column [lreverse $in_column]
    }
    foreach centre $in_column {
      lappend order {*}[serpentine [dict get $groups [lindex $centre 2]] [expr {5 * $units}]]
    }
    set up [expr {!$up}]
  }
  utl::info FLW 907 "[dict size $groups] clock gate groups of flops in the order."
  return $order
}

set chains {}
set sorted [gate_order $core_flops]
set count [llength $sorted]
set start 0
for {set chain 0} {$chain < 7} {incr chain} {
  set length [expr {$count / 7 + ($chain < $count % 7 ? 1 : 0)}]
  lappend chains [lrange $sorted $start [expr {$start + $length - 1}]]
  incr start $length
}
lappend chains [gate_order $reg_flops]

# ------------------------------------------------------------------------------
# Chain ends
# ------------------------------------------------------------------------------

# A first synchronizer stage must not drive a scan output: its data comes from
# another clock, so it is the one flop of the chain that can go metastable.
proc first_stage {inst} {
  global domain
  set own $domain([$inst getName])
  foreach start [get_fanin -to [get_pins [$inst getName]/D] -startpoints_only -flat] {
    if {[regexp {^(.*)/[^/]+$} [get_full_name $start] -> name] && [info exists domain($name)]
        && $domain($name) ne $own} {
      return 1
    }
  }
  return 0
}

set chains [lmap flops $chains {
  set last [expr {[llength $flops] - 1}]
  while {$last > 0 && [first_stage [lindex $flops $last]]} {
    incr last -1
  }
  concat [lreplace $flops $last $last] [list [lindex $flops $last]]
}]

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------

proc output_net {inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan]
    $pin connect $net
  }
  return $net
}

set index 0
foreach flops $chains {
  set net [[$block findBTerm scan_in\[$index\]] getNet]
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
  }

  # The scan output is tied low until now
  set port [$block findBTerm scan_out\[$index\]]
  set tie_net [$port getNet]
  $port disconnect
  $port connect $net
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }

  utl::info FLW 906 "Scan chain $index holds [llength $flops] flops."
  incr index
}
