# ==============================================================================
# checks.mk
# Four-state simulations, unit tests and probes
# ==============================================================================

SIMULATE = poppy sim -nospecify --timescale 1ns/1ps --threads 4 --seed 1

# Testbench folder: a patched copy may stand in for tb/
TB_DIR ?= tb

CELL_MODELS  := $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v))
ICG_MODEL    := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
MACRO_MODELS := $(sort $(wildcard macros/*.v))

.PHONY: xcheck scan-shift

# ------------------------------------------------------------------------------
# Control outputs after reset
# ------------------------------------------------------------------------------

XCHECK := $(BUILD)/xcheck

xcheck: $(RTL) $(MACRO_MODELS) $(TB_DIR)/tmo_xcheck_tb.sv
	mkdir -p $(XCHECK)
	test -f $(ICG_MODEL)
	printf '%s\n' $(RTL) $(MACRO_MODELS) '-v $(ICG_MODEL)' $(TB_DIR)/tmo_xcheck_tb.sv > $(XCHECK)/files.f
	$(SIMULATE) -f $(XCHECK)/files.f --top tmo_xcheck_tb 2>&1 | tee $(XCHECK)/xcheck.log
	grep -q '^XCHECK PASS' $(XCHECK)/xcheck.log

# ------------------------------------------------------------------------------
# Register crossing under reset and histogram count limit
# ------------------------------------------------------------------------------

.PHONY: unit-tests unit-regport unit-stats

UNIT         := $(BUILD)/unit
UNIT_REGPORT := $(addprefix $(RTL_DIR)/,tmo_sync2.v tmo_clkgate.v tmo_rst_sync.v tmo_regport.v tmo_regs.v)
UNIT_STATS   := $(addprefix $(RTL_DIR)/,tmo_clkgate.v tmo_sram_hist.v tmo_stats.v) macros/fakeregfile_128x64.v

unit-tests: unit-regport unit-stats

unit-regport: $(UNIT_REGPORT) $(TB_DIR)/tmo_regport_tb.sv
	mkdir -p $(UNIT)
	test -f $(ICG_MODEL)
	printf '%s\n' $(UNIT_REGPORT) '-v $(ICG_MODEL)' $(TB_DIR)/tmo_regport_tb.sv > $(UNIT)/regport.f
	$(SIMULATE) -f $(UNIT)/regport.f --top tmo_regport_tb 2>&1 | tee $(UNIT)/regport.log
	grep -q '^REGPORT PASS' $(UNIT)/regport.log

unit-stats: $(UNIT_STATS) $(TB_DIR)/tmo_stats_tb.sv
	mkdir -p $(UNIT)
	test -f $(ICG_MODEL)
	printf '%s\n' $(UNIT_STATS) '-v $(ICG_MODEL)' $(TB_DIR)/tmo_stats_tb.sv > $(UNIT)/stats.f
	$(SIMULATE) -f $(UNIT)/stats.f --top tmo_stats_tb 2>&1 | tee $(UNIT)/stats.log
	grep -q '^STATS PASS' $(UNIT)/stats.log

# ------------------------------------------------------------------------------
# Scan shift through every chain
# ------------------------------------------------------------------------------

SCAN    := $(BUILD)/scan
SCAN_DB ?= $(FLOW_RESULTS)/3_place.odb
SCAN_NETLIST := $(SCAN)/$(notdir $(basename $(SCAN_DB))).v

$(SCAN_NETLIST): $(SCAN_DB) scripts/write_netlist.tcl
	mkdir -p $(SCAN)
	DB=$< NETLIST=$@ $(ROUTER) -no_init -no_splash -threads 4 -exit scripts/write_netlist.tcl

# The kit models its RVT cells only. The LVT and SLVT cells share their
# function, so renamed copies stand in for them, outside the checkout.
$(SCAN)/cells.f: $(CELL_MODELS)
	test -n "$(CELL_MODELS)"
	rm -rf $(SCAN)/cells && mkdir -p $(SCAN)/cells
	for model in $(CELL_MODELS); do \
	  for vt in L SL; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(SCAN)/cells/$$(basename $$model .v)_$$vt.v; \
	  done; \
	done
	printf -- '-v %s\n' $(CELL_MODELS) $(SCAN)/cells/*.v > $@

scan-shift: $(SCAN_NETLIST) $(SCAN)/cells.f $(MACRO_MODELS) scripts/scan_chains.py $(TB_DIR)/tmo_scan_tb.sv
	python3 scripts/scan_chains.py $(SCAN_NETLIST) $(SCAN)/chains.f
	printf '%s\n' $(MACRO_MODELS) $(SCAN_NETLIST) $(TB_DIR)/tmo_scan_tb.sv > $(SCAN)/files.f
	$(SIMULATE) -f $(SCAN)/cells.f -f $(SCAN)/files.f -f $(SCAN)/chains.f --top tmo_scan_tb \
	  2>&1 | tee $(SCAN)/scan.log
	grep -q '^SCAN PASS' $(SCAN)/scan.log

# ------------------------------------------------------------------------------
# Hold buffers by the path they delay
# ------------------------------------------------------------------------------

.PHONY: hold-buffers

HOLD_DB ?= $(FLOW_RESULTS)/6_final.odb

hold-buffers: $(HOLD_DB) scripts/hold_buffers.tcl
	DB=$(HOLD_DB) $(ROUTER_RUN) scripts/hold_buffers.tcl 2>&1 | grep -v '^\[INFO'

# ------------------------------------------------------------------------------
# Clock gate enables over every bench run
# ------------------------------------------------------------------------------

.PHONY: gate-checks

GATES      := $(BUILD)/gates
GATE_BENCH := $(addprefix $(TB_DIR)/,tmo_axi_memory.sv tmo_desc_source.sv tmo_reg_master.sv tmo_tb.sv tmo_gate_checks.sv)

# The checks reach into the design, so they stay out of the bench that
# design.json gives, which also runs on netlists
gate-checks: $(RTL) $(MACRO_MODELS) $(GATE_BENCH) design.json
	rm -rf $(GATES) && mkdir -p $(GATES)
	test -f $(ICG_MODEL)
	printf '%s\n' $(RTL) $(MACRO_MODELS) '-v $(ICG_MODEL)' $(GATE_BENCH) > $(GATES)/files.f
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > $(GATES)/runs.txt
	test -s $(GATES)/runs.txt
	while read -r args; do \
	  name=$$(echo "$$args" | tr -s ' +=' '_'); \
	  $(SIMULATE) -f $(GATES)/files.f --top tmo_tb $$args > $(GATES)/$$name.log 2>&1 || true; \
	  if grep -q 'BENCH FAIL' $(GATES)/$$name.log || ! grep -q '^BENCH PASS' $(GATES)/$$name.log; then \
	    echo "GATES FAIL $$args"; exit 1; \
	  fi; \
	  if grep -q '^BENCH PENDING' $(GATES)/$$name.log; then \
	    grep '^BENCH PENDING' $(GATES)/$$name.log | sed "s/^BENCH PENDING /GATES OPEN $$args: /"; \
	  else \
	    echo "GATES PASS $$args"; \
	  fi; \
	done < $(GATES)/runs.txt
	grep -H '^FIGURE shift_gate_edges [1-9]' $(GATES)/_test_resets_both_*.log

# ------------------------------------------------------------------------------
# Write bursts ahead of their addresses
# ------------------------------------------------------------------------------

.PHONY: wbound-probe

WBOUND        := $(BUILD)/wbound-probe
WBOUND_BENCH  := $(addprefix $(TB_DIR)/,tmo_axi_memory.sv tmo_desc_source.sv tmo_reg_master.sv tmo_tb.sv tmo_wbound_tb.sv)
W_AHEAD_LIMIT ?= 6

# Kept out of the test target, because it measures a figure for the interface
# document rather than checking the bench
wbound-probe: $(RTL) $(MACRO_MODELS) $(WBOUND_BENCH)
	rm -rf $(WBOUND) && mkdir -p $(WBOUND)
	test -f $(ICG_MODEL)
	printf '%s\n' $(RTL) $(MACRO_MODELS) '-v $(ICG_MODEL)' $(WBOUND_BENCH) > $(WBOUND)/files.f
	$(SIMULATE) -f $(WBOUND)/files.f --top tmo_wbound_tb +test=wbound +case=workload \
	  +w_ahead_limit=$(W_AHEAD_LIMIT) 2>&1 | tee $(WBOUND)/wbound.log
	grep -q '^BENCH PASS' $(WBOUND)/wbound.log
	grep -q '^WBOUND PASS' $(WBOUND)/wbound.log
	grep '^FIGURE w_ahead' $(WBOUND)/wbound.log

# ------------------------------------------------------------------------------
# Port timing probe
# ------------------------------------------------------------------------------

.PHONY: timing-probe

TIMING       := $(BUILD)/timing-probe
TIMING_BENCH := $(addprefix $(TB_DIR)/,tmo_axi_memory.sv tmo_desc_source.sv tmo_timing_tb.sv)

# Figures for the documents' port timings, at both core clock periods. The
# second run repeats only the register accesses, the one part that depends on
# the ratio of the clocks.
timing-probe: $(RTL) $(MACRO_MODELS) $(TIMING_BENCH)
	rm -rf $(TIMING) && mkdir -p $(TIMING)
	test -f $(ICG_MODEL)
	printf '%s\n' $(RTL) $(MACRO_MODELS) '-v $(ICG_MODEL)' $(TIMING_BENCH) > $(TIMING)/files.f
	$(SIMULATE) -f $(TIMING)/files.f --top tmo_timing_tb +core_ps=909 +pending=$(TB_DIR)/pending \
	  > $(TIMING)/core_909.log 2>&1
	grep -q '^TIMING PASS' $(TIMING)/core_909.log
	$(SIMULATE) -f $(TIMING)/files.f --top tmo_timing_tb +core_ps=833 +registers_only \
	  +pending=$(TB_DIR)/pending > $(TIMING)/core_833.log 2>&1
	grep -q '^TIMING PASS' $(TIMING)/core_833.log
	grep -h '^FIGURE' $(TIMING)/core_909.log $(TIMING)/core_833.log | tee $(TIMING)/figures.txt
