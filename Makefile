# ==============================================================================
# Makefile
# Synthesis, layout and checks of the tmo block
# ==============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := all

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

# Layout settings of the speed grade, which synthesis reads too
FLOW_CONFIG ?= flow/config.mk
include $(FLOW_CONFIG)
include tools/tools.mk

# Core clock period of the speed grade in ps, which the constraints read
CORE_PERIOD_PS ?= 909
export CORE_PERIOD_PS

RTL_DIR ?= rtl
TB_DIR  ?= tb
RTL     := $(sort $(wildcard $(RTL_DIR)/*.v))

BUILD   ?= build
SYNTH   := $(BUILD)/synth
LAYOUT  := $(BUILD)/layout
EQ      := $(BUILD)/equivalence
NETLIST := $(SYNTH)/tmo.v

FLOW_WORK    := $(abspath $(BUILD))/tmo
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/tmo/base

OPENROAD ?= openroad

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

LIB_DIR   := $(PLATFORM_DIR)/lib/NLDM
STD_LIBS  := $(foreach vt,$(ASAP7_USE_VT),$(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))
SRAM_LIBS := $(foreach sram,$(SRAMS),$(LIB_DIR)/$(sram).lib)
TECH_LEF  := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
STD_LEFS  := $(foreach vt,$(ASAP7_USE_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_1x_220121a.lef)
SRAM_LEFS := $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef)
export STD_LIBS SRAM_LIBS TECH_LEF STD_LEFS SRAM_LEFS

# Cell libraries of one corner (SS, TT or FF) in the platform's releases
corner_libs = $(foreach vt,$(ASAP7_USE_VT),$(addprefix $(LIB_DIR)/asap7sc7p5t_, \
  AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
  SEQ_$(vt)_$(1)_nldm_220123.lib SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz))

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

.PHONY: all synth floorplan place cts grt route final picture timing test bench ci ci-place check-placed equivalence \
        signoff-early check-floorplan clean clock-report signoff model-check

all: place picture timing

synth: $(NETLIST)

floorplan: $(LAYOUT)/floorplan.def

place: $(LAYOUT)/placed.def

cts: $(FLOW_RESULTS)/4_cts.odb

grt: $(FLOW_RESULTS)/5_1_grt.odb

route: $(FLOW_RESULTS)/5_route.odb

final: $(LAYOUT)/final.def $(LAYOUT)/final.gds

picture: $(LAYOUT)/placed.png

timing: $(LAYOUT)/timing.txt

# Continuous integration: the model, the reset check, the unit tests, the
# bench and its clock gate checks with the stage 1 wait, the grade's bench,
# the lock of the compact, the bench and gate checks of the gated SRAM
# clocks, then the flow through global placement and its checks
test: model-check xcheck unit-tests bench pq-wait grade-bench compact-lock lp-bench lp-gate-checks ci

model-check:
	python3 model/check_model.py

ci: check-placed equivalence signoff-early check-floorplan

ci-place: $(LAYOUT)/global.def

clean:
	rm -rf $(SYNTH) $(FLOW_WORK) $(LAYOUT) $(EQ) $(BUILD)/signoff-early $(BUILD)/handoff $(BUILD)/power $(BUILD)/scan \
	  $(BUILD)/1g2 $(BUILD)/compact $(BUILD)/lp $(BUILD)/own_checks.log $(BUILD)/power-grades.txt

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

$(NETLIST): $(RTL) constraints/tmo_func.sdc tools/synth.tcl $(FLOW_CONFIG)
	mkdir -p $(SYNTH)
	$(SYNTHESIZE) $(RTL_DIR) constraints/tmo_func.sdc $@.new $(SYNTH)/stages $(SYNTH)/reports \
	  2>&1 | tee $(SYNTH)/synth.log
	mv $@.new $@
	grep -E '^(cells|registers|area|worst slack)' $(SYNTH)/reports/results.txt

# ------------------------------------------------------------------------------
# Layout, by stage of the flow
# ------------------------------------------------------------------------------

# The flow takes the netlist as given and never synthesizes again itself
FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) NUM_CORES=8 $(ROUTER_SETTINGS) \
  -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

FLOORPLAN_FILES := flow/config.mk $(FLOW_CONFIG) $(FLOW_EXTRA_FILES) flow/tmo_flow.sdc constraints/tmo_func.sdc flow/macros.tcl \
  flow/drop_in_pins.tcl handoff/tmo.lef \
  flow/sram_place.tcl flow/tapcell.tcl flow/pdn.tcl flow/pins.tcl flow/scan_swap.tcl
PLACE_FILES := flow/scan_stitch.tcl flow/write_global.tcl

# A new netlist or new settings start the flow again from that stage
$(FLOW_RESULTS)/2_floorplan.odb: $(NETLIST) $(FLOORPLAN_FILES)
	rm -rf $(FLOW_RESULTS) && mkdir -p $(FLOW_RESULTS)
	cp $(NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp flow/tmo_flow.sdc $(FLOW_RESULTS)/1_2_yosys.sdc
	$(FLOW) floorplan

$(FLOW_RESULTS)/3_3_place_gp.odb: $(FLOW_RESULTS)/2_floorplan.odb $(PLACE_FILES)
	rm -f $(FLOW_RESULTS)/3_*
	$(FLOW) 3_3_place_gp

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/3_3_place_gp.odb flow/write_placed.tcl
	rm -f $(FLOW_RESULTS)/3_4_* $(FLOW_RESULTS)/3_5_* $(FLOW_RESULTS)/3_place.*
	$(FLOW) place

CTS_FILES   := flow/cts_pre.tcl flow/cts_post.tcl
FINAL_FILES := flow/final_pre.tcl

# Clock tree, then repair at both corners against the tree's own budgets
$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(CTS_FILES)
	rm -f $(FLOW_RESULTS)/4_* $(FLOW_RESULTS)/5_* $(FLOW_RESULTS)/6_*
	$(FLOW) do-cts

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb flow/grt_pre.tcl
	rm -f $(FLOW_RESULTS)/5_* $(FLOW_RESULTS)/6_*
	$(FLOW) do-5_1_grt

# Detailed routing with antenna repair, then filler cells
$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_1_grt.odb
	rm -f $(FLOW_RESULTS)/5_2_* $(FLOW_RESULTS)/5_3_* $(FLOW_RESULTS)/5_route.* $(FLOW_RESULTS)/6_*
	$(FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Final database, DEF before extraction, and the GDS with the kit's cells
$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/5_route.odb $(FINAL_FILES)
	rm -f $(FLOW_RESULTS)/6_*
	$(FLOW) do-finish do-gds

# A layout whose settings name a hold repair on the routed database takes its
# final database from that repair, as a variant of the flow's last stage
FINAL_HOLD_TCL ?=

ifneq ($(FINAL_HOLD_TCL),)
FINAL_RESULTS := $(FLOW_WORK)/results/asap7/tmo/hold

$(FINAL_RESULTS)/6_1_fill.odb: $(FLOW_RESULTS)/6_final.gds $(FINAL_HOLD_TCL) $(FINAL_FILES)
	rm -rf $(FINAL_RESULTS) && mkdir -p $(FINAL_RESULTS)
	BASE_DB=$(FLOW_RESULTS)/6_final.odb ECO_DB=$@.new SDC=$(FLOW_RESULTS)/6_final.sdc SPEF=$(FLOW_RESULTS)/6_final.spef \
	  SLOW_LIBS="$(call corner_libs,SS) $(SRAM_LIBS)" FAST_LIBS="$(call corner_libs,FF) $(SRAM_LIBS)" \
	  PLATFORM_DIR=$(PLATFORM_DIR) FINAL_PRE_TCL=flow/final_pre.tcl HOLD_MARGIN=$(FINAL_HOLD_MARGIN) \
	  DRC_REPORT=$(FINAL_RESULTS)/route_drc.rpt $(ROUTER_RUN) $(FINAL_HOLD_TCL) 2>&1 | tee $(FINAL_RESULTS)/hold.log
	cp $(FLOW_RESULTS)/5_route.sdc $(FLOW_RESULTS)/6_1_fill.sdc $(FINAL_RESULTS)/
	mv $@.new $@

$(FINAL_RESULTS)/6_final.gds: $(FINAL_RESULTS)/6_1_fill.odb
	rm -f $(FINAL_RESULTS)/6_*final*
	$(FLOW) FLOW_VARIANT=hold do-6_final.sdc do-6_report do-gds

$(FINAL_RESULTS)/6_final.odb: $(FINAL_RESULTS)/6_final.gds
	test -f $@
else
FINAL_RESULTS := $(FLOW_RESULTS)
endif

$(LAYOUT)/final.def: $(FINAL_RESULTS)/6_final.gds
	mkdir -p $(LAYOUT)
	cp $(FINAL_RESULTS)/6_final.def $@

$(LAYOUT)/final.gds: $(FINAL_RESULTS)/6_final.gds
	mkdir -p $(LAYOUT)
	cp $< $@

$(LAYOUT)/floorplan.def: $(FLOW_RESULTS)/2_floorplan.odb flow/write_db_def.tcl
	mkdir -p $(LAYOUT)
	DB=$< DEF=$@ $(ROUTER_RUN) flow/write_db_def.tcl

$(LAYOUT)/global.def: $(FLOW_RESULTS)/3_3_place_gp.odb
	mkdir -p $(LAYOUT)
	cp $(FLOW_RESULTS)/3_3_place_gp.def $@

$(LAYOUT)/placed.def: $(FLOW_RESULTS)/3_place.odb
	mkdir -p $(LAYOUT)
	cp $(FLOW_RESULTS)/3_5_place_dp.def $@

$(LAYOUT)/placed.png: $(LAYOUT)/placed.def flow/picture.tcl
	DEF=$< IMAGE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl

# Worst setup paths of the placement at the slow corner
$(LAYOUT)/timing.txt: $(FLOW_RESULTS)/3_place.odb flow/report_placed.tcl
	mkdir -p $(LAYOUT)
	DB=$< SDC=flow/tmo_flow.sdc $(ROUTER_RUN) flow/report_placed.tcl > $@
	grep -E '^(worst slack|tns)' $@

# Global route of the tree, and its congestion estimate over the cells
$(LAYOUT)/grt.def: $(FLOW_RESULTS)/5_1_grt.odb flow/write_db_def.tcl
	mkdir -p $(LAYOUT)
	DB=$< DEF=$@ $(ROUTER_RUN) flow/write_db_def.tcl

$(LAYOUT)/congestion.png: $(LAYOUT)/grt.def scripts/congestion_map.tcl
	DEF=$< IMAGE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit scripts/congestion_map.tcl

# Worst setup path of each path class, placed with ideal clocks and globally
# routed with the tree
class_db = $(FLOW_RESULTS)/$(if $(filter placement,$(1)),3_place.odb,5_1_grt.odb)

$(LAYOUT)/classes_placement.txt: $(FLOW_RESULTS)/3_place.odb
$(LAYOUT)/classes_grt.txt: $(FLOW_RESULTS)/5_1_grt.odb
$(LAYOUT)/classes_%.txt: scripts/path_classes.tcl flow/tmo_flow.sdc
	mkdir -p $(LAYOUT)
	DB=$(call class_db,$*) STAGE=$* SDC=flow/tmo_flow.sdc $(ROUTER_RUN) scripts/path_classes.tcl > $@.log 2>&1
	sed -n '/^class /,$$p' $@.log > $@
	cat $@

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# Unconstrained endpoints, constraints that match nothing, macros, supplies
check-placed: $(FLOW_RESULTS)/3_3_place_gp.odb flow/check_placed.tcl
	mkdir -p $(LAYOUT)
	DB=$< SDC=flow/tmo_flow.sdc $(ROUTER_RUN) flow/check_placed.tcl 2>&1 | tee $(LAYOUT)/check_placed.log

# The last netlist of the placement flow against the RTL. The check refuses paths
# through links, so it runs in the real folder, with its inputs one folder below.
export EQ_JOB

equivalence: $(FLOW_RESULTS)/3_3_place_gp.odb $(NETLIST) flow/eq_netlist.tcl
	rm -rf $(EQ) && mkdir -p $(EQ)/in
	cp -r $(SYNTH)/stages $(EQ)/in/stages
	$(EQ_REFERENCE) -o $(EQ)/in/reference.v $(RTL)
	DB=$< NETLIST=$(EQ)/in/netlist.v $(ROUTER_RUN) flow/eq_netlist.tcl
	printf '%s\n' "$$EQ_JOB" > $(EQ)/job.yaml
	cd $$(realpath $(EQ)) && $(EQ_CHECK) job.yaml

SIGNOFF_CONFIG ?= signoff/tmo.toml

# The testbench on the RTL, its coverage and its mutants
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-bench

# Constraints and taps of the placed design at every mode and corner
EARLY_DEF ?= $(LAYOUT)/global.def

signoff-early: $(EARLY_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_DEF) --out $(BUILD)/signoff-early

# Floorplan and scan targets of the placed design
FLOORPLAN_DEF ?= $(LAYOUT)/global.def

check-floorplan: $(FLOORPLAN_DEF) scripts/check_floorplan.tcl
	DEF=$(FLOORPLAN_DEF) SYNTH_REPORT=$(SYNTH)/reports/results.txt \
	  $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl

# ------------------------------------------------------------------------------
# Clock tree and sign-off
# ------------------------------------------------------------------------------

# Skew, insertion delay and slew of the final layout, by mode and corner
$(LAYOUT)/clock_%.txt: export SLOW_LIBS    = $(call corner_libs,SS) $(SRAM_LIBS)
$(LAYOUT)/clock_%.txt: export TYPICAL_LIBS = $(call corner_libs,TT) $(SRAM_LIBS)
$(LAYOUT)/clock_%.txt: export FAST_LIBS    = $(call corner_libs,FF) $(SRAM_LIBS)

$(LAYOUT)/clock_%.txt: $(LAYOUT)/final.def scripts/clock_skew.tcl constraints/tmo_%.sdc
	MODE=$* SDC=constraints/tmo_$*.sdc REPORT=$@.new DEF=$< WORK=$(LAYOUT) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(OPENROAD) -no_init -no_splash -threads 4 -exit scripts/clock_skew.tcl > $(LAYOUT)/clock_$*.log 2>&1 \
	  || { cat $@.new; exit 1; }
	mv $@.new $@
	cat $@

clock-report: $(LAYOUT)/clock_func.txt $(LAYOUT)/clock_shift.txt

$(LAYOUT)/final.png: $(LAYOUT)/final.def flow/picture.tcl
	DEF=$< IMAGE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl

# ------------------------------------------------------------------------------
# Stage 1 gate of tmo_pq
# ------------------------------------------------------------------------------

# The tables run of the clock gate checks: no stage 1 edge of tmo_pq while a
# first pixel waits for a table update, and a wait long enough to tell
pq_wait = grep -H '^FIGURE pq_' $(1)/_test_tables_*.log \
          && grep -q '^FIGURE pq_stage_1_wait_edges 0$$' $(1)/_test_tables_*.log \
          && grep -q '^FIGURE pq_wait_cycles [1-9]' $(1)/_test_tables_*.log

.PHONY: pq-wait

pq-wait: gate-checks
	$(call pq_wait,$(GATES))

# The shipped 1.1 GHz block
HANDOFF_DB  ?= $(FINAL_RESULTS)/6_final.odb
HANDOFF_GDS ?= $(FINAL_RESULTS)/6_final.gds

# The project's own checks that run after sign-off
-include $(wildcard tools/checks.mk tools/handoff.mk scripts/checks.mk tools/power.mk)
OWN_CHECKS += clock-report xcheck gate-checks scan-shift check-netlist power check-handoff

# The own checks read the final layout
FINAL_CHECKS = SCAN_DB=$(FINAL_RESULTS)/6_final.odb NETLIST_DEF=$(LAYOUT)/final.def \
  POWER_DB=$(FINAL_RESULTS)/6_final.odb POWER_PARASITICS=extraction

# From a clean build to the GDS of the 1.1 GHz block, the 1.2 GHz grade, the
# compact outline and the gated SRAM clocks, every sign-off check of the four
# layouts in both modes and at every corner, then the project's own checks,
# which run beside sign-off, and the power and drop of every layout. The four
# layouts are built side by side, and the four sign-off runs go two at a
# time, each on a fixed number of cores. A failed sign-off still runs the
# checks.
# RECORD=1 writes the run's figures to runs/signoff.csv, and RELEASE=1 holds
# the run to the release bars.
SIGNOFF_FLAGS = $(if $(RECORD),--record) $(if $(RELEASE),--release)
SIGNOFF_CORES = 5

# Run the make targets in $(1) side by side, each with its log in $(BUILD)/
side_by_side = status=0; pids=""; \
  for target in $(1); do \
    $(MAKE) --no-print-directory $$target > $(BUILD)/$$target.log 2>&1 & pids="$$pids $$!"; \
  done; \
  for pid in $$pids; do wait $$pid || status=1; done; \
  for target in $(1); do echo "==== $$target"; cat $(BUILD)/$$target.log; done; \
  exit $$status

.PHONY: signoff-layouts signoff-views signoff-runs release-layout release-views signoff-tmo signoff-grade \
        signoff-compact signoff-lp own-checks signoff-pair-1g1 signoff-pair-outlines signoff-pairs

signoff:
	$(MAKE) clean
	mkdir -p $(BUILD)
	$(MAKE) signoff-layouts
	$(MAKE) signoff-views
	$(MAKE) signoff-runs

release-layout:
	$(MAKE) --no-print-directory final $(LAYOUT)/final.png

signoff-layouts:
	$(call side_by_side,release-layout grade-final compact-final lp-final)

release-views:
	$(MAKE) --no-print-directory -j2 handoff

signoff-views:
	$(call side_by_side,release-views grade-handoff compact-handoff lp-handoff)

signoff-tmo:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff $(SIGNOFF_FLAGS)

signoff-grade:
	signoff run $(GRADE_CONFIG) -j $(SIGNOFF_CORES) --out $(GRADE)/signoff $(SIGNOFF_FLAGS)

signoff-compact:
	signoff run $(COMPACT_CONFIG) -j $(SIGNOFF_CORES) --out $(COMPACT)/signoff $(SIGNOFF_FLAGS)

signoff-lp:
	signoff run $(LP_CONFIG) -j $(SIGNOFF_CORES) --out $(LP)/signoff $(SIGNOFF_FLAGS)

own-checks:
	status=0; \
	$(MAKE) -k -j4 $(OWN_CHECKS) $(FINAL_CHECKS) || status=1; \
	$(call pq_wait,$(GATES)) || status=1; \
	$(MAKE) grade-checks || status=1; \
	$(MAKE) compact-checks || status=1; \
	$(MAKE) lp-checks || status=1; \
	exit $$status

# Two sign-off runs at a time: each holds about 7 GB besides its tools, and
# four side by side with the own checks ran out of memory (run 030)
signoff-pair-1g1:
	$(call side_by_side,signoff-tmo signoff-grade)

signoff-pair-outlines:
	$(call side_by_side,signoff-compact signoff-lp)

signoff-pairs:
	status=0; \
	$(MAKE) --no-print-directory signoff-pair-1g1 || status=1; \
	$(MAKE) --no-print-directory signoff-pair-outlines || status=1; \
	exit $$status

signoff-runs:
	status=0; \
	( $(call side_by_side,signoff-pairs own-checks) ) || status=1; \
	$(MAKE) power-grades || status=1; \
	$(MAKE) lp-power || status=1; \
	exit $$status

# ------------------------------------------------------------------------------
# Speed grade at 1.2 GHz
# ------------------------------------------------------------------------------

# The function of the 1.1 GHz block, from a copy of its sources with the
# grade's own patches, laid out in a build folder of its own on the outline
# and pins of the 1.1 GHz grade
GRADE         := $(BUILD)/1g2
GRADE_SOURCES := $(GRADE)/src
GRADE_PATCHES := $(sort $(wildcard grade_1g2/*.patch))
GRADE_CONFIG  := signoff/tmo_1g2.toml
GRADE_RESULTS := $(GRADE)/tmo/results/asap7/tmo/base
GRADE_PERIOD  := 833

GRADE_MAKE = $(MAKE) --no-print-directory BUILD=$(GRADE) RTL_DIR=$(GRADE_SOURCES)/rtl TB_DIR=$(GRADE_SOURCES)/tb \
  CORE_PERIOD_PS=$(GRADE_PERIOD) FLOW_CONFIG=grade_1g2/config.mk FLOW_EXTRA_FILES="grade_1g2/pdn.tcl"

.PHONY: grade-sources grade-place grade-grt grade-final grade-classes grade-handoff grade-bench \
        grade-gate-checks grade-checks grade-pins power-grades

grade-sources: $(GRADE_SOURCES)/design.json

# The design file names the copies, the grade's period, and the period that
# the bench runs the power runs at
$(GRADE_SOURCES)/design.json: $(RTL) $(wildcard tb/*) design.json $(GRADE_PATCHES)
	rm -rf $(GRADE_SOURCES) && mkdir -p $(GRADE_SOURCES)
	cp -r rtl tb $(GRADE_SOURCES)/
	for patch in $(GRADE_PATCHES); do \
	  patch -d $(GRADE_SOURCES) -p1 --forward --no-backup-if-mismatch < $$patch; \
	done
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	  move = lambda files: [sys.argv[3] + "/" + f if f.startswith(("rtl/", "tb/")) else f for f in files]; \
	  d["files"] = move(d["files"]); d["bench"]["files"] = move(d["bench"]["files"]); \
	  period = int(sys.argv[4]) / 1000; \
	  d["clocks"][0].update(period_ns=period, target_ns=period); \
	  power = ("+test=workload ", "+test=halfload ", "+test=idle "); \
	  d["bench"]["plusargs"] = [a + " +period_ns=%g" % period if a.startswith(power) else a for a in d["bench"]["plusargs"]]; \
	  json.dump(d, open(sys.argv[3] + "/design.json", "w"), indent=4)' \
	  design.json . $(GRADE_SOURCES) $(GRADE_PERIOD)
	test "$$(python3 -c 'import json; print(json.load(open("$@"))["clocks"][0]["period_ns"])')" = 0.833

grade-place: $(GRADE_SOURCES)/design.json
	$(GRADE_MAKE) place picture timing

grade-grt: $(GRADE_SOURCES)/design.json
	$(GRADE_MAKE) grt

grade-classes: $(GRADE_SOURCES)/design.json
	$(GRADE_MAKE) $(GRADE)/layout/classes_placement.txt $(GRADE)/layout/classes_grt.txt

grade-final: $(GRADE_SOURCES)/design.json
	$(GRADE_MAKE) final $(GRADE)/layout/final.png

# Hand-off views of the grade, built as those of the 1.1 GHz block are
GRADE_HANDOFF := $(GRADE)/handoff
GRADE_VIEWS   = HANDOFF=$(GRADE_HANDOFF) HANDOFF_DB=$(GRADE_RESULTS)/6_final.odb \
  HANDOFF_GDS=$(GRADE_RESULTS)/6_final.gds

grade-handoff: $(GRADE_SOURCES)/design.json
	$(GRADE_MAKE) -j2 handoff $(GRADE_VIEWS)

# The grade's abstract has every pin of the 1.1 GHz block's, with the same
# shapes on the same layers
lef_pins = awk '/^  PIN / {pin = 1} pin; /^  END / {pin = 0}' $(1)

grade-pins: handoff/tmo.lef
	test -f $(GRADE_HANDOFF)/tmo.lef
	diff <($(call lef_pins,handoff/tmo.lef)) <($(call lef_pins,$(GRADE_HANDOFF)/tmo.lef))
	echo "grade pins: $$($(call lef_pins,handoff/tmo.lef) | grep -c '^  PIN ') pins equal to those of handoff/tmo.lef"

# The grade's bench on its copy of the sources, as CI runs it
grade-bench: $(GRADE_SOURCES)/design.json
	signoff run $(GRADE_CONFIG) --only lock,design,bench --out $(GRADE)/signoff-bench

# Clock gate checks of the testbench on the grade's copy, with no stage 1
# edge in the wait for a table update
GRADE_GATES := $(GRADE)/gates
GRADE_WAIT   = $(call pq_wait,$(GRADE_GATES))

grade-gate-checks: $(GRADE_SOURCES)/design.json
	$(MAKE) --no-print-directory gate-checks RTL_DIR=$(GRADE_SOURCES)/rtl TB_DIR=$(GRADE_SOURCES)/tb GATES=$(GRADE_GATES)
	$(GRADE_WAIT)

# The project's own checks on the grade's layout, in its build folder
GRADE_CHECKS = SCAN_DB=$(GRADE_RESULTS)/6_final.odb NETLIST_DEF=$(GRADE)/layout/final.def \
  POWER_DB=$(GRADE_RESULTS)/6_final.odb POWER_PARASITICS=extraction $(GRADE_VIEWS)

grade-checks: $(GRADE_SOURCES)/design.json
	status=0; \
	$(GRADE_MAKE) -k -j4 -o $(GRADE)/layout/final.def $(OWN_CHECKS) $(GRADE_CHECKS) || status=1; \
	$(GRADE_WAIT) || status=1; \
	$(MAKE) --no-print-directory grade-pins || status=1; \
	exit $$status

# Standard-cell power at TT of the 1.1 GHz block, the 1.2 GHz grade, the
# compact and the gated SRAM clocks over the three load runs, with each
# layout's drop per rail from its sign-off run, held to the block's share of
# the 3% that the specification gives each, and then each SRAM pin's edges
# and power in the full-load run
DROP_SHARE_1G1 := 2.70
DROP_SHARE_1G2 := 2.67

power-grades: $(GRADE_SOURCES)/design.json
	status=0; \
	$(MAKE) --no-print-directory -k -j4 power $(FINAL_CHECKS) || status=1; \
	$(GRADE_MAKE) -k -j4 power $(GRADE_CHECKS) || status=1; \
	$(COMPACT_MAKE) -k -j4 power $(COMPACT_CHECKS) || status=1; \
	$(LP_MAKE) -k -j4 power $(LP_CHECKS) || status=1; \
	python3 scripts/power_grades.py 1g1 $(BUILD)/power/6_final $(BUILD)/signoff/ir $(DROP_SHARE_1G1) \
	  1g2 $(GRADE)/power/6_final $(GRADE)/signoff/ir $(DROP_SHARE_1G2) \
	  compact $(COMPACT)/power/6_final $(COMPACT)/signoff/ir $(DROP_SHARE_1G1) \
	  lp $(LP)/power/6_final $(LP)/signoff/ir $(DROP_SHARE_1G1) | tee $(BUILD)/power-grades.txt || status=1; \
	python3 scripts/sram_power.py --masters "$(SRAMS)" --loads full half idle --reference-mw $(LP_REFERENCE_MW) \
	  --gated lp 1g1=$(BUILD)/power/6_final 1g2=$(GRADE)/power/6_final compact=$(COMPACT)/power/6_final \
	  lp=$(LP)/power/6_final | tee -a $(BUILD)/power-grades.txt || status=1; \
	exit $$status

# ------------------------------------------------------------------------------
# Compact outline of the 1.1 GHz block
# ------------------------------------------------------------------------------

# The function of the 1.1 GHz block, from its sources and design file, with
# the 1.1 GHz constraints, laid out in a build folder of its own on a 3:2
# outline at 65% starting utilization with the 1.1 GHz block's pin order
COMPACT         := $(BUILD)/compact
COMPACT_CONFIG  := signoff/tmo_compact.toml
COMPACT_RESULTS := $(COMPACT)/tmo/results/asap7/tmo/hold

COMPACT_MAKE = $(MAKE) --no-print-directory BUILD=$(COMPACT) FLOW_CONFIG=compact/config.mk \
  FLOW_EXTRA_FILES="compact/macros.tcl compact/pins.tcl grade_1g2/pdn.tcl"

.PHONY: compact-place compact-grt compact-classes compact-final compact-handoff compact-checks compact-lock

compact-place:
	$(COMPACT_MAKE) place picture timing

compact-grt:
	$(COMPACT_MAKE) grt

compact-classes:
	$(COMPACT_MAKE) $(COMPACT)/layout/classes_placement.txt $(COMPACT)/layout/classes_grt.txt

compact-final:
	$(COMPACT_MAKE) final $(COMPACT)/layout/final.png

# Hand-off views of the compact, built as those of the 1.1 GHz block are
COMPACT_HANDOFF := $(COMPACT)/handoff
COMPACT_VIEWS   = HANDOFF=$(COMPACT_HANDOFF) HANDOFF_DB=$(COMPACT_RESULTS)/6_final.odb \
  HANDOFF_GDS=$(COMPACT_RESULTS)/6_final.gds

compact-handoff:
	$(COMPACT_MAKE) -j2 handoff $(COMPACT_VIEWS)

# The compact's lock, as CI runs it. Its design file is the 1.1 GHz block's,
# whose bench CI already runs.
compact-lock:
	signoff run $(COMPACT_CONFIG) --only lock --out $(COMPACT)/signoff-lock

# The project's own checks on the compact's layout, in its build folder
COMPACT_GATES  := $(COMPACT)/gates
COMPACT_WAIT    = $(call pq_wait,$(COMPACT_GATES))
COMPACT_CHECKS  = SCAN_DB=$(COMPACT_RESULTS)/6_final.odb NETLIST_DEF=$(COMPACT)/layout/final.def \
  POWER_DB=$(COMPACT_RESULTS)/6_final.odb POWER_PARASITICS=extraction $(COMPACT_VIEWS)

compact-checks:
	status=0; \
	$(COMPACT_MAKE) -k -j4 -o $(COMPACT)/layout/final.def $(OWN_CHECKS) $(COMPACT_CHECKS) || status=1; \
	$(COMPACT_WAIT) || status=1; \
	$(MAKE) --no-print-directory compact-floorplan FLOORPLAN_DEF=$(COMPACT)/layout/final.def || status=1; \
	$(MAKE) --no-print-directory compact-feeds || status=1; \
	exit $$status

# The committed feed points of the compact, written again from its final
# layout's M9 straps, which they must still lie on
.PHONY: compact-feeds

compact-feeds: $(COMPACT)/layout/final.def scripts/feed_points.py
	mkdir -p $(COMPACT)/feeds
	python3 scripts/feed_points.py $< $(COMPACT)/feeds/tmo_feed_compact.toml
	diff <(grep -v '^# Generated by' signoff/tmo_feed_compact.toml) \
	  <(grep -v '^# Generated by' $(COMPACT)/feeds/tmo_feed_compact.toml)

# Floorplan and scan targets of the compact outline
.PHONY: compact-floorplan

compact-floorplan:
	$(COMPACT_MAKE) check-floorplan FLOORPLAN_TARGETS=compact/floorplan_targets.tcl

# ------------------------------------------------------------------------------
# Savings of the compact outline against release 1.2
# ------------------------------------------------------------------------------

# The router totals are those of the last detailed route of each layout, the
# 1.1 GHz block's in its route log and the compact's hold repair in hold.log.
# SAVINGS_FLAGS="--without-power compact" leaves out a power figure on purpose,
# where that layout's reports are not written yet.
SAVINGS_RELEASE_DEF       ?= $(LAYOUT)/final.def
SAVINGS_RELEASE_FLOORPLAN ?= $(FLOW_WORK)/logs/asap7/tmo/base/2_1_floorplan.log
SAVINGS_RELEASE_ROUTE     ?= $(FLOW_WORK)/logs/asap7/tmo/base/5_2_route.log
SAVINGS_RELEASE_POWER     ?= $(BUILD)/power/6_final
SAVINGS_COMPACT_DEF       ?= $(COMPACT)/layout/final.def
SAVINGS_COMPACT_FLOORPLAN ?= $(COMPACT)/tmo/logs/asap7/tmo/base/2_1_floorplan.log
SAVINGS_COMPACT_ROUTE     ?= $(COMPACT_RESULTS)/hold.log
SAVINGS_COMPACT_POWER     ?= $(COMPACT)/power/6_final
SAVINGS_FLAGS             ?=

.PHONY: compact-savings

compact-savings:
	python3 scripts/outline_savings.py $(addprefix --lef ,$(STD_LEFS) $(SRAM_LEFS)) $(SAVINGS_FLAGS) \
	  --layout 1.2 $(SAVINGS_RELEASE_DEF) $(SAVINGS_RELEASE_FLOORPLAN) $(SAVINGS_RELEASE_ROUTE) $(SAVINGS_RELEASE_POWER) \
	  --layout compact $(SAVINGS_COMPACT_DEF) $(SAVINGS_COMPACT_FLOORPLAN) $(SAVINGS_COMPACT_ROUTE) $(SAVINGS_COMPACT_POWER)

# ------------------------------------------------------------------------------
# Gated SRAM clocks on the 1.1 GHz block
# ------------------------------------------------------------------------------

# The function of the 1.1 GHz block with a clock gate on every SRAM clock pin,
# from a copy of its sources with the patches in lp/, laid out in a build
# folder of its own on the outline and pins of the 1.1 GHz block
LP         := $(BUILD)/lp
LP_SOURCES := $(LP)/src
LP_PATCHES := $(sort $(wildcard lp/*.patch))
LP_CONFIG  := signoff/tmo_lp.toml

.PHONY: lp-sources lp-bench lp-gate-checks

lp-sources: $(LP_SOURCES)/design.json

# The design file names the copies and the gate wrapper
$(LP_SOURCES)/design.json: $(RTL) $(wildcard tb/*) design.json $(LP_PATCHES)
	rm -rf $(LP_SOURCES) && mkdir -p $(LP_SOURCES)
	cp -r rtl tb $(LP_SOURCES)/
	for patch in $(LP_PATCHES); do \
	  patch -d $(LP_SOURCES) -p1 --forward --no-backup-if-mismatch < $$patch; \
	done
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	  move = lambda files: [sys.argv[3] + "/" + f if f.startswith(("rtl/", "tb/")) else f for f in files]; \
	  d["files"] = move(d["files"]); d["bench"]["files"] = move(d["bench"]["files"]); \
	  gate = sys.argv[3] + "/rtl/tmo_sram_clkgate.v"; \
	  d["files"].insert(d["files"].index(sys.argv[3] + "/rtl/tmo_clkgate.v") + 1, gate); \
	  json.dump(d, open(sys.argv[3] + "/design.json", "w"), indent=4)' \
	  design.json . $(LP_SOURCES)
	test -f $(LP_SOURCES)/rtl/tmo_sram_clkgate.v

# The bench on the copy, as CI runs it
lp-bench: $(LP_SOURCES)/design.json
	signoff run $(LP_CONFIG) --only lock,design,bench --out $(LP)/signoff-bench

# Clock gate checks of the patched testbench, the SRAM pins' included
LP_GATES := $(LP)/gates

lp-gate-checks: $(LP_SOURCES)/design.json
	$(MAKE) --no-print-directory gate-checks RTL_DIR=$(LP_SOURCES)/rtl TB_DIR=$(LP_SOURCES)/tb GATES=$(LP_GATES)
	grep -H '^FIGURE sram_.*_window_edges' $(LP_GATES)/_test_workload_case_workload.log
	grep -q '^FIGURE sram_idle_edges 0$$' $(LP_GATES)/_test_idle_case_workload.log
	grep -H '^FIGURE sram_shift_edges [1-9]' $(LP_GATES)/_test_resets_both_*.log

# Layout on the outline and pins of the 1.1 GHz block. The tree stage depends on the
# layout's own tree hooks in place of the flow's, so a change to them builds
# the tree again and keeps the placement.
LP_RESULTS   := $(LP)/tmo/results/asap7/tmo/base
LP_CTS_FILES := lp/cts_pre.tcl lp/cts_post.tcl

LP_MAKE = $(MAKE) --no-print-directory BUILD=$(LP) RTL_DIR=$(LP_SOURCES)/rtl TB_DIR=$(LP_SOURCES)/tb \
  FLOW_CONFIG=lp/config.mk CTS_FILES="$(LP_CTS_FILES)"

.PHONY: lp-place lp-grt lp-classes lp-clocks lp-final lp-handoff lp-pins lp-checks lp-lock

lp-place: $(LP_SOURCES)/design.json
	$(LP_MAKE) place picture timing

lp-grt: $(LP_SOURCES)/design.json
	$(LP_MAKE) grt

lp-classes: $(LP_SOURCES)/design.json
	$(LP_MAKE) $(LP)/layout/classes_placement.txt $(LP)/layout/classes_grt.txt

lp-final: $(LP_SOURCES)/design.json
	$(LP_MAKE) final $(LP)/layout/final.png

# SRAM clocks of the globally routed tree against the register leaves, hold
# into the SRAMs, port registers and routing overflow
LP_CLOCKS := $(LP)/layout/sram_clocks.txt

lp-clocks: lp-grt
	$(MAKE) --no-print-directory $(LP_CLOCKS)

$(LP_CLOCKS): $(LP_RESULTS)/5_1_grt.odb lp/sram_clocks.tcl flow/tmo_flow.sdc
	mkdir -p $(@D)
	DB=$< SDC=flow/tmo_flow.sdc SLOW_LIBS="$(call corner_libs,SS) $(SRAM_LIBS)" \
	  FAST_LIBS="$(call corner_libs,FF) $(SRAM_LIBS)" $(ROUTER_RUN) lp/sram_clocks.tcl > $@.log 2>&1
	sed -n '/^SRAM clocks/,$$p' $@.log > $@.new
	grep -q '^port registers' $@.new
	{ echo; echo "global route overflow, last congestion report of the stage"; \
	  grep -E '^(M[0-9]|Total) ' $(LP)/tmo/logs/asap7/tmo/base/5_1_grt.log | tail -8; } >> $@.new
	mv $@.new $@
	cat $@

# Hand-off views, built as those of the 1.1 GHz block are
LP_HANDOFF := $(LP)/handoff
LP_VIEWS    = HANDOFF=$(LP_HANDOFF) HANDOFF_DB=$(LP_RESULTS)/6_final.odb HANDOFF_GDS=$(LP_RESULTS)/6_final.gds

lp-handoff: $(LP_SOURCES)/design.json
	$(LP_MAKE) -j2 handoff $(LP_VIEWS)

# The abstract has every pin of the 1.1 GHz block's, with the same shapes on
# the same layers
lp-pins: handoff/tmo.lef
	test -f $(LP_HANDOFF)/tmo.lef
	diff <($(call lef_pins,handoff/tmo.lef)) <($(call lef_pins,$(LP_HANDOFF)/tmo.lef))
	echo "lp pins: $$($(call lef_pins,handoff/tmo.lef) | grep -c '^  PIN ') pins equal to those of handoff/tmo.lef"

# The project's own checks on the layout, in its build folder, with the clock
# gate checks of the patched testbench
LP_CHECKS = SCAN_DB=$(LP_RESULTS)/6_final.odb NETLIST_DEF=$(LP)/layout/final.def \
  POWER_DB=$(LP_RESULTS)/6_final.odb POWER_PARASITICS=extraction $(LP_VIEWS)

lp-checks: $(LP_SOURCES)/design.json
	status=0; \
	$(LP_MAKE) -k -j4 -o $(LP)/layout/final.def $(filter-out gate-checks,$(OWN_CHECKS)) $(LP_CHECKS) || status=1; \
	$(MAKE) --no-print-directory lp-gate-checks || status=1; \
	$(MAKE) --no-print-directory lp-pins || status=1; \
	exit $$status

lp-lock:
	signoff run $(LP_CONFIG) --only lock --out $(LP)/signoff-lock

# ------------------------------------------------------------------------------
# Power with gated SRAM clocks
# ------------------------------------------------------------------------------

# Standard cells and SRAM views of the 1.1 GHz block and of the gated layout
# over the three load runs and a run held in core reset, with each SRAM pin's
# edges and power in the full-load run. The 1.1 GHz block runs the patched
# testbench, whose parked run it lacks, in a power folder of its own.
LP_POWER        := $(LP)/power/6_final
LP_POWER_BEFORE := $(LP)/power-before/6_final
LP_REFERENCE_MW := 10.528

.PHONY: lp-power

lp-power: $(LP_SOURCES)/design.json
	status=0; \
	$(LP_MAKE) -k -j4 power $(LP_POWER)/parked.rpt $(LP_CHECKS) || status=1; \
	$(MAKE) --no-print-directory -k -j4 power $(LP_POWER_BEFORE)/parked.rpt $(FINAL_CHECKS) \
	  TB_DIR=$(LP_SOURCES)/tb POWER_DIR=$(LP)/power-before || status=1; \
	python3 scripts/sram_power.py --masters "$(SRAMS)" --reference-mw $(LP_REFERENCE_MW) --gated lp \
	  1.1=$(LP_POWER_BEFORE) lp=$(LP_POWER) \
	  | tee $(LP)/power-table.txt || status=1; \
	exit $$status
