# ==============================================================================
# handoff_compare.tcl
# Port slacks of the views against the flat block
# ==============================================================================

lassign $argv corner tolerance block_file macro_file

proc load {file} {
  set found {}
  set channel [open $file]
  foreach line [split [string trim [read $channel]] \n] {
    if {[llength [split $line \t]] != 4} {
      error "$file: unparsed line '$line'"
    }
    lassign [split $line \t] port direction setup hold
    dict set found $port [list $direction $setup $hold]
  }
  close $channel
  if {![dict size $found]} {
    error "$file holds no port"
  }
  return $found
}

set block [load $block_file]
set macro [load $macro_file]

proc worst {values} {
  set numbers [lsearch -all -inline -not $values none]
  expr {[llength $numbers] ? [tcl::mathfunc::min {*}$numbers] : "none"}
}

# ------------------------------------------------------------------------------
# Ports, by bus
# ------------------------------------------------------------------------------

set faults {}
set groups {}
dict for {port values} $block {
  lassign $values direction block_setup block_hold
  if {![dict exists $macro $port]} {
    lappend faults "$port: missing from the views"
    continue
  }
  lassign [dict get $macro $port] macro_direction macro_setup macro_hold
  if {$macro_direction ne $direction} {
    lappend faults "$port: $direction in the block, $macro_direction in the views"
  }
  set group [regsub {\[[0-9]+\]$} $port {[*]}]
  dict lappend groups $group [list $direction $block_setup $macro_setup $block_hold $macro_hold]

  foreach side {setup hold} ours [list $block_setup $block_hold] theirs [list $macro_setup $macro_hold] {
    if {($ours eq "none") != ($theirs eq "none")} {
      lappend faults "$port: $side slack $ours in the block, $theirs in the views"
    } elseif {$ours ne "none" && abs($ours - $theirs) > $tolerance} {
      lappend faults [format "%s: %s slack %.2f ps in the block, %.2f ps in the views (%+.2f)" \
        $port $side $ours $theirs [expr {$theirs - $ours}]]
    }
  }
}
dict for {port values} $macro {
  if {![dict exists $block $port]} {
    lappend faults "$port: in the views only"
  }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

puts [format "%-20s %-6s %5s  %9s %9s  %9s %9s  %7s" \
  "Ports ($corner)" Dir Count "Setup blk" "Setup mac" "Hold blk" "Hold mac" "Diff"]
set largest 0.0
dict for {group rows} $groups {
  set columns {}
  foreach index {1 2 3 4} {
    lappend columns [worst [lmap row $rows { lindex $row $index }]]
  }
  set difference 0.0
  foreach row $rows {
    foreach {ours theirs} [lrange $row 1 end] {
      if {$ours ne "none" && $theirs ne "none"} {
        set difference [expr {max($difference, abs($theirs - $ours))}]
      }
    }
  }
  set largest [expr {max($largest, $difference)}]
  puts [format "%-20s %-6s %5d  %9s %9s  %9s %9s  %7.2f" \
    $group [lindex $rows 0 0] [llength $rows] {*}$columns $difference]
}

if {[llength $faults]} {
  foreach fault [lrange $faults 0 19] {
    puts "FAIL $fault"
  }
  puts "HANDOFF CHECK FAIL $corner: faults [llength $faults], tolerance $tolerance ps"
  exit 1
}
puts [format "HANDOFF CHECK PASS %s: every port within %s ps (largest %.2f ps)" $corner $tolerance $largest]
