# ==============================================================================
# tmo_flow.sdc
# Layout constraints: functional mode with the scan enable free
# ==============================================================================

source constraints/tmo_func.sdc

# Layout times scan_en as data, so that shift paths get hold repair and the
# scan enable gets a buffer tree. Sign-off holds it per mode. test_mode stays
# at 0, since it only bypasses the reset synchronizers.
unset_case_analysis [get_ports scan_en]

# The scan enable settles at the clock edge outside, so its tree fits in one core period
set_input_delay {*}$core_edge 0 [get_ports scan_en]
