# ==============================================================================
# pdn.tcl
# Power grid of the 1.2 GHz grade
# ==============================================================================

# The grid of release 1.2, whose M8 and M9 straps carry the supply pins, with
# the PQ tables left out of its SRAM grid
set srams $::env(SRAMS)
set ::env(SRAMS) [lsearch -all -inline -not -exact $srams fakeram7_64x28]
source [file dirname [info script]]/../flow/pdn.tcl
set ::env(SRAMS) $srams

# ------------------------------------------------------------------------------
# PQ tables
# ------------------------------------------------------------------------------

# The three stacked tables draw 36 mA through a 15 x 19 um patch, and their
# supply pins were the worst VDD nodes at 20.1 mV, against 10 mV at any
# standard cell (run 023). M5 straps cross their M4 pins twice as densely as
# over the other SRAMs, which doubles the M4 to M5 and M5 to M6 cuts there.
define_pdn_grid -name pq_tables -voltage_domains CORE -macro -cells fakeram7_64x28 -halo {0.2 0.2 0.2 0.2}
add_pdn_stripe -grid pq_tables -layer M5 -width 0.120 -spacing 0.072 -pitch 0.54 -offset 0.300 -extend_to_boundary
add_pdn_connect -grid pq_tables -layers {M4 M5}
add_pdn_connect -grid pq_tables -layers {M5 M6}
