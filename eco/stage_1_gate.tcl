# ==============================================================================
# stage_1_gate.tcl
# ECO: tmo_pq stage 1 clock gate enabled by enter
# ==============================================================================

read_db $::env(BASE_DB)
set block [ord::get_db_block]

proc driver_of {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getInst]
    }
  }
  error "net [$net getName] has no driving cell"
}

proc output_net {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
      return [$pin getNet]
    }
  }
  error "cell [$inst getName] drives no net"
}

proc input_nets {inst} {
  set nets {}
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
      lappend nets [$pin getNet]
    }
  }
  return $nets
}

proc find_one {kind matches} {
  if {[llength $matches] != 1} {
    error "expected one $kind, found [llength $matches]"
  }
  return [lindex $matches 0]
}

# ------------------------------------------------------------------------------
# Gate, enable and its terms
# ------------------------------------------------------------------------------

set gate [$block findInst u_pq.u_stage_1_gate.u_icg]
if {$gate eq "NULL"} {
  error "no clock gate u_pq.u_stage_1_gate.u_icg"
}
set enable_or [driver_of [[$gate findITerm ENA] getNet]]

# The hold condition is formed once from the first-pixel flag, the update
# request and the pending access: its complement is the one cell that reads
# all three registers
set hold_registers {u_pq.u_skid.main_data[30]$_DFF_P_ u_regs.table_update$_DFF_P_ u_regs.pq_req$_DFFE_PP_}
set register_nets {}
foreach name $hold_registers {
  set register [$block findInst $name]
  if {$register eq "NULL"} {
    error "no register $name"
  }
  lappend register_nets [output_net $register]
}
set readers {}
foreach pin [[lindex $register_nets 0] getITerms] {
  set inst [$pin getInst]
  if {[$pin isInputSignal] && [llength [lmap net $register_nets {
        expr {$net in [input_nets $inst] ? $net : [continue]}
      }]] == 3} {
    lappend readers $inst
  }
}
set pass_cell [find_one "reader of the hold registers" $readers]
if {![string match AO21x* [[$pass_cell getMaster] getName]]} {
  error "[$pass_cell getName] is [[$pass_cell getMaster] getName], not the AO21 of the hold condition"
}
set pass_net [output_net $pass_cell]

# enter = take & ~block, which already loads valid_1 and starts the table
# read, comes from an AND of pass and the other input of the enable OR,
# take = advance & main_valid. The OR's remaining input is the core reset.
set enter_cells {}
set enable_inputs [input_nets $enable_or]
foreach pin [$pass_net getITerms] {
  set inst [$pin getInst]
  set others [lmap net [input_nets $inst] {expr {$net ne $pass_net ? $net : [continue]}}]
  if {[$pin isInputSignal] && [llength $others] == 1 && [lindex $others 0] in $enable_inputs} {
    lappend enter_cells $inst
  }
}
set enter_cell [find_one "AND of pass and an enable input" $enter_cells]
set enter_net [output_net $enter_cell]
set take_net [lindex [lmap net [input_nets $enter_cell] {expr {$net ne $pass_net ? $net : [continue]}}] 0]
set reset_net [find_one "reset term" [lmap net $enable_inputs {expr {$net ne $take_net ? $net : [continue]}}]]
if {![string match AND2x* [[$enter_cell getMaster] getName]]} {
  error "[$enter_cell getName] is [[$enter_cell getMaster] getName], not an AND of take and pass"
}

puts "gate      [$gate getName] [[$gate getMaster] getName]"
puts "enable    [$enable_or getName] [[$enable_or getMaster] getName]"
puts "reset     [$reset_net getName]"
puts "take      [$take_net getName] from [[driver_of $take_net] getName]"
puts "pass      [$pass_net getName] from [[driver_of $pass_net] getName]"
puts "enter     [$enter_net getName] from [$enter_cell getName] [[$enter_cell getMaster] getName]"

# ------------------------------------------------------------------------------
# Netlist change
# ------------------------------------------------------------------------------

# The enable OR takes enter in place of take. No cell is added, resized or
# moved, so no filler is touched.
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental

set changed_nets [list $take_net $enter_net]
foreach pin [$enable_or getITerms] {
  if {[$pin getNet] eq $take_net} {
    set pin_name [[$pin getMTerm] getName]
    $pin disconnect
    $pin connect $enter_net
    puts "rewired   [$enable_or getName]/$pin_name from [$take_net getName] to [$enter_net getName]"
  }
}

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Only the two nets whose pins changed lose their wires
foreach net $changed_nets {
  odb::dbWire_destroy [$net getWire]
  puts "unrouted  [$net getName]"
}

global_route -end_incremental
detailed_route -output_drc $::env(DRC_REPORT) -droute_end_iter 64 -verbose 1

foreach net $changed_nets {
  if {[$net getWire] eq "NULL"} {
    error "net [$net getName] is not routed"
  }
}

# ------------------------------------------------------------------------------
# Supplies and database
# ------------------------------------------------------------------------------

global_connect
write_db $::env(ECO_DB)
