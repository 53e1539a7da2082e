# ==============================================================================
# config.mk
# Layout settings of the block with gated SRAM clocks
# ==============================================================================

LP_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

include $(LP_DIR)/../flow/config.mk

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# The outline of release 1.2, which replaces it in its slot
export CORE_UTILIZATION =
export DIE_AREA         = 0 0 191.658 129.112
export CORE_AREA        = 2 2 189.658 127.112

# Every pin where release 1.2's abstract has it. The placement stage forgets
# the floorplan's FOOTPRINT_TCL and runs the pin placer, so the same script
# puts the pins back before global placement.
export FOOTPRINT_TCL        = $(abspath $(LP_DIR)/../grade_1g2/pins.tcl)
export PRE_GLOBAL_PLACE_TCL = $(abspath $(LP_DIR)/../grade_1g2/pins.tcl)
export DROP_IN_LEF          = $(abspath $(LP_DIR)/../handoff/tmo.lef)

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# Each SRAM clock gate leaves the root net for the tree and is hung on the
# register tree after it, ahead of its SRAM's clock buffer
export PRE_CTS_TCL  = $(LP_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(LP_DIR)/cts_post.tcl

# ------------------------------------------------------------------------------
# Finish
# ------------------------------------------------------------------------------

# Hold closes at global route, so the final database is the flow's own
export FINAL_HOLD_TCL =
