# ==============================================================================
# picture.tcl
# Picture of a placed layout
# ==============================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(STD_LEFS) $::env(SRAM_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)

# Cells, SRAMs and pins, without the supply grid
set width 1600
if {[info exists ::env(WIDTH)]} {
  set width $::env(WIDTH)
}
save_image -width $width \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(IMAGE)
