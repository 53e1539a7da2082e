# ==============================================================================
# floorplan_targets.tcl
# Floorplan targets of the release outline
# ==============================================================================

# Die and core set explicitly, as 54% starting utilization sized them
set outline(sizing)       explicit
set outline(die_area_max) 24760
set outline(utilization)  54

# Wrapper, orientations allowed, edges it stands flush against
set outline(srams) {
  u_hdr_cache {MY}    {north west}
  u_pq_lut0   {R0 MY} {south}
  u_pq_lut1   {R0 MY} {}
  u_pq_lut2   {R0 MY} {}
  u_hist      {MY}    {south}
  u_curve     {R0}    {south}
  u_stage0    {R0}    {north east}
  u_stage1    {MY}    {north}
}
set outline(west_of_centre) {u_pq_lut0 u_pq_lut1 u_pq_lut2 u_hist}
set outline(east_of_centre) {u_curve}

# West SRAM, east SRAM, spacing in um, tolerance, fault
set outline(spacings) {
  u_stage1 u_stage0 20.0 0.5 {the staging channel is %.2f um, not 20}
  u_hist   u_curve  40.0 5.0 {u_curve stands %.2f um east of u_hist, not about 40}
}
