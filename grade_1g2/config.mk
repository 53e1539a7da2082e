# ==============================================================================
# config.mk
# Layout settings of the 1.2 GHz speed grade
# ==============================================================================

GRADE_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

include $(GRADE_DIR)/../flow/config.mk

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# The outline of the 1.1 GHz grade, whose utilization of 54% sized it, so that
# either grade drops into the same place
export CORE_UTILIZATION =
export DIE_AREA         = 0 0 191.658 129.112
export CORE_AREA        = 2 2 189.658 127.112

# Every pin where the 1.1 GHz grade's abstract has it. The placement stage
# forgets the floorplan's FOOTPRINT_TCL and runs the pin placer, so the same
# script puts the pins back before global placement.
export FOOTPRINT_TCL        = $(GRADE_DIR)/pins.tcl
export PRE_GLOBAL_PLACE_TCL = $(GRADE_DIR)/pins.tcl
export DROP_IN_LEF          = $(abspath $(GRADE_DIR)/../handoff/tmo.lef)

# The grid of release 1.2 with the PQ tables on a denser SRAM grid
export PDN_TCL = $(GRADE_DIR)/pdn.tcl

# ------------------------------------------------------------------------------
# Finish
# ------------------------------------------------------------------------------

# Hold closes at global route, so the final database is the flow's own
export FINAL_HOLD_TCL =
