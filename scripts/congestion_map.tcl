# ==============================================================================
# congestion_map.tcl
# Estimated routing congestion of a placed layout
# ==============================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(STD_LEFS) $::env(SRAM_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)

# RUDY spreads each net's wire over its bounding box, so it needs no router
save_image -width 1600 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} \
  $::env(IMAGE)
