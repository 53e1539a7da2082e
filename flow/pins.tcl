# ==============================================================================
# pins.tcl
# Pin regions by interface and edge
# ==============================================================================

set block  [ord::get_db_block]
set die    [$block getDieArea]
set micron [$block getDbUnitsPerMicron]
set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $micron}]
set right  [expr {[$die xMax] / double($micron)}]
set left   [expr {[$die xMin] / double($micron)}]

# Port names that match any of the patterns
proc ports {args} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $args {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  if {![llength $names]} {
    utl::error FLW 902 "No port matches $args."
  }
  return $names
}

# AXI4 read on the north edge, west half, above the header cache
set_io_pin_constraint -region top:$left-$middle \
  -pin_names [ports m_axi_ar* m_axi_r*]

# AXI4 write on the north edge, east half, above the staging buffers
set_io_pin_constraint -region top:$middle-$right \
  -pin_names [ports m_axi_aw* m_axi_w* m_axi_b*]

# Descriptor, interrupt, core clock and reset on the west edge
set_io_pin_constraint -region left:* \
  -pin_names [ports desc_* irq_* clk_core rst_core_n]

# Register port, register clock and reset, and scan on the south edge
set_io_pin_constraint -region bottom:* \
  -pin_names [ports reg_* clk_reg rst_reg_n scan_* test_mode]
