# ==============================================================================
# report_placed.tcl
# Setup timing of the placed design at the slow corner
# ==============================================================================

foreach lib [concat $::env(STD_LIBS) $::env(SRAM_LIBS)] {
  read_liberty $lib
}
read_db $::env(DB)
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew}
