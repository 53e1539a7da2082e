# ==============================================================================
# pdn.tcl
# Power grid of the tmo block
# ==============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# The M9 straps are the supply pins of the block
define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# Local straps, also over the SRAMs. M6 comes every 2.7 um, twice as often as
# M5, because a small SRAM such as a PQ table draws its 5 mW through the few M6
# straps that cross it (run 007: 38 mV at a PQ table with M6 every 5.4 um).
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 1.062 -pitch 2.7 -offset 0.513

# Upper straps, each supply every 5.4 um, so a bump 50 um away reaches the
# logic under the thin M9 with at most 3% of drop. M7 runs under the M9
# straps, so the supply climbs from M5 to M9 by crossings alone. A stack from
# M5 straight to M8 leaves M6 pads as tall as an M8 strap, over the 640 nm
# width limit of M6.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 3.278
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.100 -pitch 5.4 -offset 2.750
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.100 -pitch 5.4 -offset 2.750

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Cuts at 78 nm keep the V6 and V7 spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078

# Cuts at 114 nm keep the V8 arrays legal
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------------------

# The SRAM supply pins are horizontal M4 stripes. Each SRAM draws its current
# through them, so M5 straps cross them five times as densely as in the core.
# The halo is kept small: with the row keep-out of 2 um, the halos of the
# stacked PQ tables overlapped and cut the middle table's straps short of M6.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $::env(SRAMS) -halo {0.2 0.2 0.2 0.2}
add_pdn_stripe -grid sram -layer M5 -width 0.120 -spacing 0.072 -pitch 1.08 -offset 0.300 -extend_to_boundary
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
