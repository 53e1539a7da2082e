# ==============================================================================
# check_netlist.tcl
# Clock-gated flip-flop share and SLVT share
# ==============================================================================

set gated_limit 90.0
set slvt_limit  28.0

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(STD_LEFS) $::env(SRAM_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)

set block  [ord::get_db_block]
set failed 0

proc verdict {name value limit pass detail} {
  global failed
  if {$pass} {
    puts [format "PASS  %-22s %5.1f%%  (%s, limit %s)" $name $value $detail $limit]
  } else {
    incr failed
    puts [format "FAIL  %-22s %5.1f%%  (%s, limit %s)" $name $value $detail $limit]
  }
}

proc driver_of {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getInst]
    }
  }
  return ""
}

# ------------------------------------------------------------------------------
# Flip-flops behind clock gates
# ------------------------------------------------------------------------------

# Walk back from the clock pin through buffers and inverters; the first cell
# that is neither decides.
proc gated {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return 1
    }
    if {![regexp {^(BUF|CKBUF|HB|INV|CKINV)} $master]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set flops 0
set gated_flops 0
foreach inst [$block getInsts] {
  if {[regexp {^(SDF|DFF|ASYNC_DFF)} [[$inst getMaster] getName]]} {
    incr flops
    incr gated_flops [gated $inst]
  }
}
if {$flops == 0} {
  puts "FAIL  gated flip-flops: no flip-flop in $::env(DEF)"
  exit 1
}
set share [expr {100.0 * $gated_flops / $flops}]
verdict "gated flip-flops" $share "at least $gated_limit%" [expr {$share >= $gated_limit}] \
  "$gated_flops of $flops"

# ------------------------------------------------------------------------------
# SLVT share
# ------------------------------------------------------------------------------

# Taps, fillers and macros are no standard cells of the function
set cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[lsearch -exact {CORE CORE_TIEHIGH CORE_TIELOW} [$master getType]] < 0} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt_cells
  }
}
if {$cells == 0} {
  puts "FAIL  SLVT cells: no standard cell in $::env(DEF)"
  exit 1
}
set share [expr {100.0 * $slvt_cells / $cells}]
verdict "SLVT cells" $share "at most $slvt_limit%" [expr {$share <= $slvt_limit}] \
  "$slvt_cells of $cells standard cells"

exit $failed
