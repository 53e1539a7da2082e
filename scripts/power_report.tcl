# ==============================================================================
# power_report.tcl
# Power at TT from simulated activity
# ==============================================================================

foreach lef [concat $::env(TECH_LEF) $::env(STD_LEFS) $::env(SRAM_LEFS)] {
    read_lef $lef
}
foreach lib [concat $::env(TT_LIBS) $::env(SRAM_LIBS)] {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design tmo

read_sdc $::env(SDC)
read_spef $::env(SPEF)

# ------------------------------------------------------------------------------
# Activity
# ------------------------------------------------------------------------------

read_saif -scope $::env(SCOPE) $::env(SAIF)
report_activity_annotation > $::env(REPORT_DIR)/annotation.rpt

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

report_power -digits 4 > $::env(REPORT)
report_power -digits 4 -instances [get_cells *] > $::env(REPORT_DIR)/instances.rpt
