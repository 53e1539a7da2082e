# ==============================================================================
# scan_stitch.tcl
# Scan chains stitched by placement
# ==============================================================================

# Chains 0 to 6 hold the clk_core flops in equal shares, by columns from west
# to east, and chain 7 the clk_reg flops. Each chain climbs the west half of its
# column and comes down the east half, so it starts and ends near the south edge.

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
# Order by place
# ------------------------------------------------------------------------------

proc x_of {inst} { lindex [$inst getLocation] 0 }
proc y_of {inst} { lindex [$inst getLocation] 1 }

proc by_key {flops key} {
  lmap pair [lsort -integer -index 0 [lmap inst $flops { list [$key $inst] $inst }]] { lindex $pair 1 }
}

# Up the west half of the column, down the east half
proc u_order {flops} {
  set sorted [by_key $flops x_of]
  set half [expr {[llength $sorted] / 2}]
  set west [by_key [lrange $sorted 0 [expr {$half - 1}]] y_of]
  set east [lreverse [by_key [lrange $sorted $half end] y_of]]
  concat $west $east
}

set chains {}
set sorted [by_key $core_flops x_of]
set count [llength $sorted]
set start 0
for {set chain 0} {$chain < 7} {incr chain} {
  set length [expr {$count / 7 + ($chain < $count % 7 ? 1 : 0)}]
  lappend chains [u_order [lrange $sorted $start [expr {$start + $length - 1}]]]
  incr start $length
}
lappend chains [u_order $reg_flops]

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
