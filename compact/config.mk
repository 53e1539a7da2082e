# ==============================================================================
# config.mk
# Layout settings of the compact outline of the 1.1 GHz block
# ==============================================================================

COMPACT_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

include $(COMPACT_DIR)/../flow/config.mk

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# A 3:2 outline where the synthesized cells and the SRAMs fill 65% of the core.
# Die and core are set, not sized from the netlist, so that a netlist a few
# um2 larger cannot change the outline. The core keeps release 1.2's margin
# of 2 um on every side.
export CORE_UTILIZATION =
export DIE_AREA         = 0 0 174.8 118.2
export CORE_AREA        = 2 2 172.8 116.2

export MACRO_PLACEMENT_TCL = $(COMPACT_DIR)/macros.tcl

# Pins in release 1.2's order on each edge. The placement stage forgets the
# floorplan's FOOTPRINT_TCL and runs the pin placer, so the same script puts
# the pins back before global placement.
export FOOTPRINT_TCL        = $(COMPACT_DIR)/pins.tcl
export PRE_GLOBAL_PLACE_TCL = $(COMPACT_DIR)/pins.tcl
export RELEASE_LEF          = $(abspath $(COMPACT_DIR)/../handoff/tmo.lef)

# The grid of release 1.2 with the PQ tables on the denser grid of the
# 1.2 GHz grade
export PDN_TCL = $(abspath $(COMPACT_DIR)/../grade_1g2/pdn.tcl)

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export PLACE_DENSITY = 0.78

# ------------------------------------------------------------------------------
# Finish
# ------------------------------------------------------------------------------

# Hold repair on the routed database at the flow's extraction. Its margin is
# the flow's 5 ps and the 2.4 ps by which sign-off read the worst descriptor
# input lower than the flow's extraction (run 028), rounded up.
export FINAL_HOLD_TCL    = $(COMPACT_DIR)/../flow/hold_repair.tcl
export FINAL_HOLD_MARGIN = 8
