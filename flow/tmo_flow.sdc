# ==============================================================================
# tmo_flow.sdc
# Layout constraints: functional mode with test inputs free
# ==============================================================================

source constraints/tmo_func.sdc

# Layout times scan_en and test_mode as data, so that shift paths get hold repair
# and the scan enable gets a buffer tree. Sign-off holds them per mode.
unset_case_analysis [get_ports {scan_en test_mode}]

# Both settle at the clock edge outside, so their trees fit in one core period
set_input_delay {*}$core_edge 0 [get_ports {scan_en test_mode}]
