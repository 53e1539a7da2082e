# ==============================================================================
# config.mk
# Layout settings of the tmo block
# ==============================================================================

LAYOUT_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

export DESIGN_NAME  = tmo
export PLATFORM     = asap7
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC

export SRAMS           = fakeram_256x64 fakeram7_64x28 fakeregfile_128x64 fakeram7_256x32 fakeram_256x128
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef)
export ADDITIONAL_LIBS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib)

# The platform sets its own list after this file, so this one is held.
# Flops map to DFFHQN, whose scan twin SDFH is swapped in after the floorplan.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ*

export SDC_FILE       = $(LAYOUT_DIR)/tmo_flow.sdc
export SYNTH_NETLIST_FILES = $(abspath $(LAYOUT_DIR)/../build/synth/tmo.v)

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# The outline that 54% starting utilization gave the 3:2 core of release 1.1,
# kept so that every later layout drops into the same place
export CORE_UTILIZATION =
export DIE_AREA         = 0 0 191.658 129.112
export CORE_AREA        = 2 2 189.658 127.112

export MACRO_PLACEMENT_TCL = $(LAYOUT_DIR)/macros.tcl
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export TAPCELL_TCL         = $(LAYOUT_DIR)/tapcell.tcl
export PDN_TCL             = $(LAYOUT_DIR)/pdn.tcl
export IO_CONSTRAINTS      = $(LAYOUT_DIR)/pins.tcl
export POST_FLOORPLAN_TCL  = $(LAYOUT_DIR)/scan_swap.tcl

# Every pin where the committed abstract has it. The placement stage forgets
# the floorplan's FOOTPRINT_TCL and runs the pin placer, so the same script
# puts the pins back before global placement.
export FOOTPRINT_TCL        = $(LAYOUT_DIR)/drop_in_pins.tcl
export PRE_GLOBAL_PLACE_TCL = $(LAYOUT_DIR)/drop_in_pins.tcl
export DROP_IN_LEF          = $(abspath $(LAYOUT_DIR)/../handoff/tmo.lef)

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY          = 0.62

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(LAYOUT_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL         = $(LAYOUT_DIR)/write_global.tcl
export POST_DETAIL_PLACE_TCL         = $(LAYOUT_DIR)/write_placed.tcl

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# Repair after the tree runs in the hook, once the port budgets follow the tree
export PRE_CTS_TCL            = $(LAYOUT_DIR)/cts_pre.tcl
export POST_CTS_TCL           = $(LAYOUT_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export LAYOUT_SDC             = $(LAYOUT_DIR)/tmo_flow.sdc

# SRAM clocks leave the tree this many levels above the register leaves
export SRAM_CLOCK_LEAD = 1

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Hold is repaired at the fast corner and setup at the slow one. The hold
# margin covers what a path loses from the repair's estimate to extraction.
export CORNERS           = slow fast
export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export HOLD_SLACK_MARGIN = 5

# Hold repair on the routed database at the flow's extraction, with the same
# margin. After the repair at global route alone, sign-off found scan_in[2]
# 1.9 ps short of hold at FF (run 044).
export FINAL_HOLD_TCL    = $(LAYOUT_DIR)/hold_repair.tcl
export FINAL_HOLD_MARGIN = 5

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL = $(LAYOUT_DIR)/grt_pre.tcl

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# ------------------------------------------------------------------------------
# Finish
# ------------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL = $(LAYOUT_DIR)/final_pre.tcl

# The register file has no layout in the kit
export GDS_ALLOW_EMPTY = fake.*
