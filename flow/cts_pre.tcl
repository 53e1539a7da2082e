# ==============================================================================
# cts_pre.tcl
# Clock wire values and SRAM clock pins before the tree
# ==============================================================================

# Clock nets route on M4 and above, so M5 prices them better than the
# platform's mean clock wire
set_wire_rc -clock -layer M5

# The SRAM clock pins leave their net while the tree is built. Left on it, the
# tree builder gives the macros a tree of their own, clocked well before the
# registers. They are hung on the register tree again after it is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    if {![get_property $pin is_clock]} {
      continue
    }
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
    $iterm disconnect
  }
}

utl::info FLW 910 "Took [llength $::sram_clock_pins] SRAM clock pins off their nets for the tree."
