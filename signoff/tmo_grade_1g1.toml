# ------------------------------------------------------------------------------
# tmo_grade_1g1.toml
# Modes and period-derived port budgets at 1.1 GHz
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

# The constraints take every period-derived figure from CORE_PERIOD_PS
[[mode]]
name = "func"
sdc  = ["constraints/tmo_func.sdc"]
vars = { CORE_PERIOD_PS = "909" }

[[mode]]
name = "shift"
sdc  = ["constraints/tmo_shift.sdc"]
vars = { CORE_PERIOD_PS = "909" }

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# Scan ports in func, 45% of the core period
[[timing.port]]
name     = "scan_in*"
modes    = ["func"]
input_ns = [0.0, 0.410]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.410]

# The core-clock ports keep their functional budgets in shift
[[timing.port]]
name      = "m_axi_*"
modes     = ["shift"]
input_ns  = [0.0, 0.590]
output_ns = [0.0, 0.590]

[[timing.port]]
name      = "desc_*"
modes     = ["shift"]
input_ns  = [0.0, 0.410]
output_ns = [0.0, 0.410]

[[timing.port]]
name      = "irq_*"
modes     = ["shift"]
output_ns = [0.0, 0.410]

# ------------------------------------------------------------------------------
# Power run
# ------------------------------------------------------------------------------

# The workload run of the bench at the grade's clock
[power]
workload = "test=workload,case=workload"
