# ==============================================================================
# grt_pre.tcl
# Repair settings before global routing
# ==============================================================================

# The stock global route stage calls the repair helper with no arguments, so
# the hold repair settings of the clock tree stage are added to it here.
# Without them the repair padded ends that already met the hold margin, and
# placed about 1,000 buffers where 50 ends had missed it.
if {[info commands ::repair_timing_stock] eq ""} {
  rename ::repair_timing_helper ::repair_timing_stock
  proc ::repair_timing_helper {args} {
    ::repair_timing_stock {*}$args {*}$::env(HOLD_REPAIR_ARGS)
  }
}
