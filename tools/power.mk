# ==============================================================================
# power.mk
# Activity runs and standard-cell power at TT
# ==============================================================================

# Included after tools/checks.mk, whose simulator command and cell models it uses

.PHONY: power

POWER_DIR ?= $(BUILD)/power

# ------------------------------------------------------------------------------
# Netlist and parasitics
# ------------------------------------------------------------------------------

# The signed-off database, extracted at TT. A placed one
# (POWER_DB=.../3_place.odb POWER_PARASITICS=placement) gets parasitics
# estimated from its placement. POWER_SPEF may also name the sign-off
# extraction at TT.
POWER_DB         ?= $(FLOW_RESULTS)/6_final.odb
POWER_PARASITICS ?= extraction
POWER_VIEWS      := $(POWER_DIR)/$(notdir $(basename $(POWER_DB)))
POWER_NETLIST    ?= $(POWER_VIEWS)/tmo.v
POWER_SPEF       ?= $(POWER_VIEWS)/tmo.spef

TT_LIBS := $(foreach vt,$(ASAP7_USE_VT),$(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_TT_nldm_2*.lib*))
export TT_LIBS PLATFORM_DIR

$(POWER_VIEWS)/tmo.v $(POWER_VIEWS)/tmo.def $(POWER_VIEWS)/tmo.spef &: $(POWER_DB) scripts/power_views.tcl
	test -n "$(TT_LIBS)"
	mkdir -p $(POWER_VIEWS)
	DB=$(POWER_DB) NETLIST=$(POWER_VIEWS)/tmo.v DEF=$(POWER_VIEWS)/tmo.def SPEF=$(POWER_VIEWS)/tmo.spef \
	  PARASITICS=$(POWER_PARASITICS) $(ROUTER) -no_init -no_splash -threads 4 -exit scripts/power_views.tcl \
	  > $(POWER_VIEWS)/views.log 2>&1

# ------------------------------------------------------------------------------
# Power windows from the RTL
# ------------------------------------------------------------------------------

# The bench prints each run's window when the run ends, so a short RTL run
# gives it ahead of the gate-level run, which then stops at the window's end.
# The grade's clk_core period; clk_reg keeps the bench's 5 ns
POWER_PERIOD_NS := $(shell awk 'BEGIN {printf "%g", $(CORE_PERIOD_PS) / 1000}')
POWER_BENCH     := $(addprefix $(TB_DIR)/,tmo_axi_memory.sv tmo_desc_source.sv tmo_reg_master.sv tmo_tb.sv)

power_test_idle   := +test=idle +case=workload
power_test_half   := +test=halfload +case=workload
power_test_full   := +test=workload +case=workload
power_test_tables := +test=tables +case=tables +next_case=matrix,booth_1,booth_2,booth_3,booth_4,booth_5
power_test_wait   := $(power_test_tables)
power_test_parked := +test=parked +case=workload
power_plusargs     = $(power_test_$(1)) +period_ns=$(POWER_PERIOD_NS)

# The tables run prints no window, so it is taken whole, from the first step
# after both resets to the end of the run that the simulator reports
POWER_WHOLE_RUNS := tables

$(POWER_DIR)/window/%.log: $(RTL) $(MACRO_MODELS) $(POWER_BENCH)
	mkdir -p $(POWER_DIR)/window
	test -f $(ICG_MODEL)
	$(SIMULATE) $(RTL) $(MACRO_MODELS) -v $(ICG_MODEL) $(POWER_BENCH) --top tmo_tb \
	  $(call power_plusargs,$*) --status $@.status --status-ended > $@.new 2>&1
	grep -q '^BENCH PASS' $@.new
	if [[ " $(POWER_WHOLE_RUNS) " == *" $* "* ]]; then \
	  if grep '^FIGURE power_' $@.new; then exit 1; fi; \
	  start=$$(awk '/ ns: setup$$/ {print int($$1) + 1; exit}' $@.new); \
	  end=$$(awk '/^finish / {print int(($$2 + 999) / 1000)}' $@.status); \
	  test -n "$$start" -a -n "$$end"; \
	  printf 'FIGURE power_%s_ns %s\n' start $$start end $$end >> $@.new; \
	fi
	mv $@.new $@

power_figure = $$(awk '/^FIGURE power_$(2)_ns/ {print $$3}' $(POWER_DIR)/window/$(1).log)

# ------------------------------------------------------------------------------
# Gate-level activity
# ------------------------------------------------------------------------------

# Flip-flops start random, as in silicon, so that logic behind registers not
# yet loaded still switches. The simulator records only the nets of the
# netlist's module, and saif_pins.py hands them to the cell pins. A run ends
# by its time-out at the window's end, or passes where the window ends with
# the run, and the record must span the window.
$(POWER_VIEWS)/%.saif: $(POWER_DIR)/window/%.log $(POWER_NETLIST) $(SCAN)/cells.f $(MACRO_MODELS) \
                       $(POWER_BENCH) scripts/saif_pins.py
	start=$(call power_figure,$*,start); end=$(call power_figure,$*,end); \
	test -n "$$start" -a -n "$$end"; \
	$(SIMULATE) -initreg random:1 -f $(SCAN)/cells.f $(MACRO_MODELS) $(POWER_NETLIST) $(POWER_BENCH) \
	  --top tmo_tb $(call power_plusargs,$*) \
	  --activity $(POWER_VIEWS)/$*.nets.saif --activity-scope tmo_tb.dut \
	  --activity-from $$((start * 1000)) -timeout $$((end * 1000)) \
	  --status $(POWER_VIEWS)/$*.status --status-ended > $(POWER_VIEWS)/$*.sim.log 2>&1 || true; \
	grep -q '^timeout' $(POWER_VIEWS)/$*.status || grep -q '^BENCH PASS' $(POWER_VIEWS)/$*.sim.log; \
	if grep -E 'BENCH FAIL|: error' $(POWER_VIEWS)/$*.sim.log; then exit 1; fi; \
	grep -q '^(TIMESCALE 1 ps)' $(POWER_VIEWS)/$*.nets.saif; \
	awk -v span=$$(((end - start) * 1000)) '/^\(DURATION/ {found = 1; if ($$2 + 0 < span - 1000) exit 1} \
	  END {exit !found}' $(POWER_VIEWS)/$*.nets.saif
	python3 scripts/saif_pins.py $(POWER_NETLIST) $(POWER_VIEWS)/$*.nets.saif tmo_tb/dut $@

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

$(POWER_VIEWS)/%.rpt: $(POWER_VIEWS)/%.saif $(POWER_SPEF) constraints/tmo_func.sdc scripts/power_report.tcl
	mkdir -p $(POWER_VIEWS)/$*
	NETLIST=$(POWER_NETLIST) SPEF=$(POWER_SPEF) SDC=constraints/tmo_func.sdc SAIF=$< SCOPE=tmo_tb/dut \
	  REPORT=$@.new REPORT_DIR=$(POWER_VIEWS)/$* \
	  $(OPENROAD) -no_init -no_splash -threads 4 -exit scripts/power_report.tcl > $(POWER_VIEWS)/$*/power.log 2>&1
	grep -E '^(Group|Sequential|Combinational|Clock|Macro|Total)' $@.new
	mv $@.new $@

# The windows and activity are results in their own right, so make keeps them
.NOTINTERMEDIATE: $(POWER_DIR)/window/%.log $(POWER_VIEWS)/%.saif

power: $(POWER_VIEWS)/idle.rpt $(POWER_VIEWS)/half.rpt $(POWER_VIEWS)/full.rpt
	python3 scripts/check_power.py $^
