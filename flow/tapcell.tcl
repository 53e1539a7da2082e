# ==============================================================================
# tapcell.tcl
# Row keep-outs around the SRAMs, taps and end cells
# ==============================================================================

# Rows stop short of each SRAM by the keep-out, so no cell stands against its
# pins, and every row piece that is left starts and ends on a tap
tapcell \
  -distance       25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master  $::env(TAP_CELL_NAME) \
  -halo_width_x   $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y   $::env(MACRO_ROWS_HALO_Y)
