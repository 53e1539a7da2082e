# ==============================================================================
# checks.mk
# Clock gating, Vt mix and power ratio checks
# ==============================================================================

.PHONY: check-netlist check-power

# ------------------------------------------------------------------------------
# Gated flip-flops and SLVT share
# ------------------------------------------------------------------------------

NETLIST_DEF ?= $(LAYOUT)/placed.def

check-netlist: $(NETLIST_DEF) scripts/check_netlist.tcl
	DEF=$(NETLIST_DEF) $(OPENROAD) -no_init -no_splash -exit scripts/check_netlist.tcl \
	  2>&1 | grep -v '^\[INFO'

# ------------------------------------------------------------------------------
# Power ratios
# ------------------------------------------------------------------------------

# Standard-cell power at TT of the three load runs
POWER_DIR  ?= $(BUILD)/power
POWER_IDLE ?= $(POWER_DIR)/idle.rpt
POWER_HALF ?= $(POWER_DIR)/half.rpt
POWER_FULL ?= $(POWER_DIR)/full.rpt

check-power: scripts/check_power.py
	python3 scripts/check_power.py $(POWER_IDLE) $(POWER_HALF) $(POWER_FULL)

# ------------------------------------------------------------------------------
# Hold buffers by cause
# ------------------------------------------------------------------------------

.PHONY: hold-causes

# The hand-off's DEF, fast-corner extraction and plain constraints, which
# hold the same port delays as sign-off's at FF
hold-causes: $(HANDOFF_WORK)/tmo.def $(HANDOFF)/tmo_FF.spef $(HANDOFF)/tmo_func.sdc $(HANDOFF_SEQ_LIBS) \
             scripts/hold_causes.tcl
	LIBS="$(call handoff_libs,FF)" DEF=$(HANDOFF_WORK)/tmo.def SPEF=$(HANDOFF)/tmo_FF.spef \
	  SDC=$(HANDOFF)/tmo_func.sdc $(OPENROAD) -no_init -no_splash -threads 4 -exit scripts/hold_causes.tcl \
	  2>&1 | grep -v '^\[\(INFO\|WARNING\)' | tee $(BUILD)/hold_causes.txt
	grep -q '^hold buffers' $(BUILD)/hold_causes.txt
