# ==============================================================================
# tools.mk
# Commands of the synthesis, layout and equivalence tools
# ==============================================================================

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

SYNTHESIZE = gatesyn tools/synth.tcl

# ------------------------------------------------------------------------------
# Place and route
# ------------------------------------------------------------------------------

ROUTER          = /usr/local/bin/laypnr
ROUTER_SETTINGS = OPENROAD_EXE=$(ROUTER)
ROUTER_RUN      = $(ROUTER) -no_init -no_splash -threads 8 -exit

# Hold repair pads only the ends that miss the hold margin, where by default
# it also pads ends that meet it while the rows have room
export HOLD_REPAIR_ARGS = -hold_missed_only

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

# The reference is the RTL without the scan outputs, which it ties low
EQ_REFERENCE = gatesyn ref --top tmo --threads 8 --remove-port scan_out \
               $(addprefix --lib ,$(STD_LIBS) $(SRAM_LIBS))

EQ_CHECK = eqcheck --config

empty :=
space := $(empty) $(empty)
comma := ,

# Two clocks, so the pulse rules are off; scan shift is held off, and both
# resets are held for their least length
define EQ_JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: 'tmo'
verilog_design2_top: 'tmo'
liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(STD_LIBS) $(SRAM_LIBS),'$(lib)'))]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk_core', 'clk_reg']
control_rule: off
constants: {scan_en: 0}
reset: {rst_core_n: 0, rst_reg_n: 0}
reset_cycles: 16
hints: ['in/stages']
threads: 8
budget_wall_s: 900
report_json: 'report.json'
log_file: 'eqcheck.log'
endef
