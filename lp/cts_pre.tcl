# ==============================================================================
# cts_pre.tcl
# Clock wire values and SRAM clock gates before the tree
# ==============================================================================

# Clock nets route on M4 and above, so M5 prices them better than the
# platform's mean clock wire
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# SRAM clock gates
# ------------------------------------------------------------------------------

# The gate that drives each SRAM clock pin leaves the root net while the tree
# is built, and is hung on the register tree after it, so that the SRAM pin
# keeps its lead over the register leaves for the 50 ps hold of its inputs.
set ::sram_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    if {![get_property $pin is_clock]} {
      continue
    }
    set sram_pin [$inst findITerm [get_property $pin lib_pin_name]]
    set gate NULL
    if {[$sram_pin getNet] ne "NULL"} {
      foreach iterm [[$sram_pin getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set gate [$iterm getInst]
        }
      }
    }
    if {$gate eq "NULL" || [[$gate getMaster] findMTerm ENA] eq "NULL"} {
      utl::error FLW 940 "No clock gate drives the SRAM clock pin [$sram_pin getName]."
    }
    dict lappend ::sram_gates [$gate getName] [list [$inst getName] [[$sram_pin getMTerm] getName]]
  }
}

# Gate clock inputs off the root net
dict for {gate_name sram_pins} $::sram_gates {
  set gate [$block findInst $gate_name]
  set clock_pin ""
  foreach pin [get_pins -of_objects [get_cells $gate_name] -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
      set clock_pin [get_property $pin lib_pin_name]
    }
  }
  set iterm [$gate findITerm $clock_pin]
  dict set ::sram_gates $gate_name [list $clock_pin [[$iterm getNet] getName] $sram_pins]
  $iterm disconnect
}

set count 0
dict for {gate_name entry} $::sram_gates {
  incr count [llength [lindex $entry 2]]
}
utl::info FLW 941 "Took [dict size $::sram_gates] SRAM clock gates, driving $count SRAM clock pins, off their nets for the tree."
