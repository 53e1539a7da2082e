# ==============================================================================
# floorplan_targets.tcl
# Floorplan targets of the compact outline
# ==============================================================================

# Die and core set in the layout settings
set outline(sizing)       explicit
set outline(die_area_max) 20670
set outline(utilization)  65

# Wrapper, orientations allowed, edges it stands flush against
set outline(srams) {
  u_hdr_cache {MY} {north west}
  u_pq_lut0   {R0} {south}
  u_pq_lut1   {R0} {}
  u_pq_lut2   {R0} {}
  u_hist      {MY} {south}
  u_curve     {R0} {south}
  u_stage0    {R0} {north east}
  u_stage1    {MY} {north}
}
set outline(west_of_centre) {u_pq_lut0 u_pq_lut1 u_pq_lut2 u_hist}
set outline(east_of_centre) {u_curve}

# Release 1.2's order, west to east
set outline(edge_order) {
  north {u_hdr_cache u_stage1 u_stage0}
  south {u_pq_lut0 u_hist u_curve}
}

# PQ tables stacked from the south edge against the west side of u_hist
set outline(stacks) {
  u_hist west {u_pq_lut0 u_pq_lut1 u_pq_lut2}
}

# Channels of rows between keep-outs. The PQ tables and u_hist abut, so
# their keep-outs count as one.
set outline(channel_min)    12.0
set outline(channel_groups) {{u_pq_lut0 u_pq_lut1 u_pq_lut2 u_hist}}
set outline(one_row_region) 1

# Pins on release 1.2's edges and in its order
set outline(pin_order) [file normalize [file join [file dirname [info script]] .. handoff tmo.lef]]
