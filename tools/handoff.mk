# ==============================================================================
# handoff.mk
# Hand-off views of the signed-off layout
# ==============================================================================

.PHONY: handoff check-handoff

HANDOFF      ?= $(BUILD)/handoff
HANDOFF_DB   ?= $(FLOW_RESULTS)/6_final.odb
HANDOFF_GDS  ?= $(FLOW_RESULTS)/6_final.gds
HANDOFF_WORK := $(HANDOFF)/work

HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES   := func shift

# The router writes the abstract, the netlists and the timing models;
# OpenROAD extracts, measures the clock arrivals and times the check
HANDOFF_RUN   = $(ROUTER) -no_init -no_splash -threads 4 -exit
HANDOFF_TIMER = $(OPENROAD) -no_init -no_splash -threads 4 -exit

# The router's timer settings for the models, so that they time as sign-off
HANDOFF_MODEL_SETTINGS := tools/handoff_model.tcl

# Banner rule and the database named in every header
HANDOFF_RULE   := ==============================================================================
HANDOFF_ORIGIN = $(notdir $(HANDOFF_DB)), sha256 $(shell sha256sum $(HANDOFF_DB) | cut -c1-16)

HANDOFF_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/tmo_$(corner).spef)
HANDOFF_LIB  := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/tmo_$(corner).lib)
HANDOFF_SDC  := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/tmo_$(mode).sdc)

HANDOFF_FILES := $(HANDOFF)/tmo.gds $(HANDOFF)/tmo.lef $(HANDOFF)/tmo.v $(HANDOFF)/tmo_physical.v \
                 $(HANDOFF_SPEF) $(HANDOFF_LIB) $(HANDOFF_SDC)

handoff: $(HANDOFF_FILES)
	ls -l $^

# ------------------------------------------------------------------------------
# Cell libraries
# ------------------------------------------------------------------------------

# The timer passes a clock gate's rising edge only where it can prove
# ENA + !ENA * SE, which it can't with ENA or SE held at 1. Copies of the
# sequential libraries without that condition time the registers behind
# such gates too, as sign-off does.
HANDOFF_LIBRARIES := $(HANDOFF_WORK)/liberty
HANDOFF_SEQ_LIBS  := $(foreach corner,$(HANDOFF_CORNERS),$(foreach lib,$(call corner_libs,$(corner)), \
                       $(if $(findstring _SEQ_,$(lib)),$(HANDOFF_LIBRARIES)/$(notdir $(lib)))))
handoff_libs = $(foreach lib,$(call corner_libs,$(1)), \
                 $(if $(findstring _SEQ_,$(lib)),$(HANDOFF_LIBRARIES)/$(notdir $(lib)),$(lib)))

$(HANDOFF_LIBRARIES)/%.lib: $(LIB_DIR)/%.lib
	mkdir -p $(@D)
	sed '/when : "(ENA) + (!ENA \* SE)";/d' $< > $@
	! grep -q 'when : "(ENA)' $@

# ------------------------------------------------------------------------------
# Layout, abstract and netlists
# ------------------------------------------------------------------------------

# The signed-off database is taken as it stands: make never rebuilds the
# layout for the hand-off, so the GDS follows its database
$(HANDOFF)/tmo.gds: $(HANDOFF_DB)
	mkdir -p $(HANDOFF)
	cp $(HANDOFF_GDS) $@

$(HANDOFF_WORK)/abstract.lef $(HANDOFF)/tmo.v $(HANDOFF)/tmo_physical.v $(HANDOFF_WORK)/tmo.def &: \
    $(HANDOFF_DB) scripts/handoff_views.tcl
	mkdir -p $(HANDOFF_WORK)
	DB=$(HANDOFF_DB) LEF=$(HANDOFF_WORK)/abstract.lef DEF=$(HANDOFF_WORK)/tmo.def \
	  NETLIST=$(HANDOFF)/tmo.v PHYSICAL_NETLIST=$(HANDOFF)/tmo_physical.v \
	  $(HANDOFF_RUN) scripts/handoff_views.tcl > $(HANDOFF_WORK)/views.log 2>&1

$(HANDOFF)/tmo.lef: $(HANDOFF_WORK)/abstract.lef
	grep -q '^  PIN VDD' $<
	grep -q '^  PIN VSS' $<
	{ printf '# %s\n' "$(HANDOFF_RULE)" "tmo.lef" "Abstract of the routed tmo block" "$(HANDOFF_RULE)" \
	    "Written by make handoff from $(HANDOFF_ORIGIN)."; \
	  echo; grep -v '^# generated-by:' $<; } > $@

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# The platform's rules hold one model, so the three corners share one extraction
$(HANDOFF_SPEF) &: $(HANDOFF_WORK)/tmo.def scripts/handoff_extract.tcl
	LIBS="$(call corner_libs,SS)" DEF=$< SPEF=$(HANDOFF_WORK)/extracted.spef PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(HANDOFF_TIMER) scripts/handoff_extract.tcl > $(HANDOFF_WORK)/extract.log 2>&1
	for corner in $(HANDOFF_CORNERS); do cp $(HANDOFF_WORK)/extracted.spef $(HANDOFF)/tmo_$$corner.spef; done

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The helper's reference register and its arrivals, one corner a session
$(HANDOFF_WORK)/arrival_%.tsv: $(HANDOFF)/tmo.v $(HANDOFF_SPEF) $(HANDOFF_SEQ_LIBS) scripts/handoff_arrival.tcl \
                               constraints/tmo_func.sdc constraints/tmo_shift.sdc
	LIBS="$(call handoff_libs,$(word 2,$(subst _, ,$*)))" CONSTRAINTS=constraints/tmo_$(word 1,$(subst _, ,$*)).sdc \
	  NETLIST=$(HANDOFF)/tmo.v SPEF=$(HANDOFF)/tmo_$(word 2,$(subst _, ,$*)).spef OUT=$@.new \
	  $(HANDOFF_TIMER) scripts/handoff_arrival.tcl > $(HANDOFF_WORK)/arrival_$*.log 2>&1
	mv $@.new $@

.NOTINTERMEDIATE: $(HANDOFF_WORK)/arrival_%.tsv

$(HANDOFF)/tmo_%.sdc: constraints/tmo_%.sdc scripts/handoff_sdc.tcl \
                      $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/arrival_%_$(corner).tsv)
	CONSTRAINTS=$< ARRIVALS=$(HANDOFF_WORK)/arrival_$*_%CORNER%.tsv OUT=$@.new DATABASE="$(HANDOFF_ORIGIN)" \
	  tclsh scripts/handoff_sdc.tcl
	mv $@.new $@

# ------------------------------------------------------------------------------
# Timing models
# ------------------------------------------------------------------------------

# A driving cell on the clock port would add its delay to every arc
$(HANDOFF_WORK)/model.sdc: $(HANDOFF)/tmo_func.sdc
	grep -v '^set_driving_cell' $< > $@
	! grep -q 'driving_cell' $@

$(HANDOFF)/tmo_%.lib: $(HANDOFF_WORK)/model.sdc $(HANDOFF)/tmo.v $(HANDOFF)/tmo_%.spef $(HANDOFF_SEQ_LIBS) \
                      scripts/handoff_model.tcl $(HANDOFF_MODEL_SETTINGS)
	LIBS="$(call handoff_libs,$*)" CORNER=$* NETLIST=$(HANDOFF)/tmo.v SPEF=$(HANDOFF)/tmo_$*.spef \
	  SDC=$< MODEL_SETTINGS=$(HANDOFF_MODEL_SETTINGS) LIBERTY=$(HANDOFF_WORK)/model_$*.lib \
	  $(HANDOFF_RUN) scripts/handoff_model.tcl > $(HANDOFF_WORK)/model_$*.log 2>&1
	{ printf '/*\n'; printf ' * %s\n' "tmo_$*.lib" "Timing model of the routed tmo block at $*" \
	    "Written by make handoff from $(HANDOFF_ORIGIN)," \
	    "with its extracted parasitics and the constraints of mode func less the port drivers."; \
	  printf ' */\n'; grep -v 'generated-by:' $(HANDOFF_WORK)/model_$*.lib; } > $@

# ------------------------------------------------------------------------------
# Check of the views
# ------------------------------------------------------------------------------

# The LEF and Liberty as a macro in an empty top, against the flat block,
# at each corner in mode func. HANDOFF_VIEWS may name a copy of the views.
HANDOFF_VIEWS ?= $(HANDOFF)
HANDOFF_CHECK ?= $(HANDOFF)/check

# Largest slack difference at any port, in ps: about 1% of the core period.
# The views give inputs up to 3 ps more setup slack and less hold slack, half
# of it because the model's pin capacitance leaves out the wire to the first
# cell, and outputs up to 4 ps (run 016).
HANDOFF_TOLERANCE ?= 10

$(HANDOFF_CHECK)/block_%.tsv: $(HANDOFF)/tmo.v $(HANDOFF)/tmo_%.spef $(HANDOFF)/tmo_func.sdc $(HANDOFF_SEQ_LIBS) \
                              scripts/handoff_check.tcl
	mkdir -p $(HANDOFF_CHECK)
	VIEW=flat LIBS="$(call handoff_libs,$*)" NETLIST=$(HANDOFF)/tmo.v SPEF=$(HANDOFF)/tmo_$*.spef \
	  SDC=$(HANDOFF)/tmo_func.sdc OUT=$@.new \
	  $(HANDOFF_TIMER) scripts/handoff_check.tcl > $(HANDOFF_CHECK)/block_$*.log 2>&1
	mv $@.new $@

$(HANDOFF_CHECK)/views_%.tsv: $(HANDOFF_VIEWS)/tmo.lef $(HANDOFF_VIEWS)/tmo_%.lib $(HANDOFF)/tmo_func.sdc \
                              $(HANDOFF_SEQ_LIBS) scripts/handoff_top.v scripts/handoff_check.tcl
	mkdir -p $(HANDOFF_CHECK)
	VIEW=macro LIBS="$(call handoff_libs,$*)" MACRO_LEF=$(HANDOFF_VIEWS)/tmo.lef \
	  MACRO_LIBERTY=$(HANDOFF_VIEWS)/tmo_$*.lib TOP=scripts/handoff_top.v \
	  SDC=$(HANDOFF)/tmo_func.sdc OUT=$@.new \
	  $(HANDOFF_TIMER) scripts/handoff_check.tcl > $(HANDOFF_CHECK)/views_$*.log 2>&1
	mv $@.new $@

check-handoff: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECK)/block_$(corner).tsv $(HANDOFF_CHECK)/views_$(corner).tsv)
	{ status=0; \
	  for corner in $(HANDOFF_CORNERS); do \
	    tclsh scripts/handoff_compare.tcl $$corner $(HANDOFF_TOLERANCE) \
	      $(HANDOFF_CHECK)/block_$$corner.tsv $(HANDOFF_CHECK)/views_$$corner.tsv || status=1; \
	  done; \
	  exit $$status; } 2>&1 | tee $(HANDOFF_CHECK)/check.log
