# ==============================================================================
# config.mk
# Layout settings of the 1.2 GHz speed grade
# ==============================================================================

GRADE_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

include $(GRADE_DIR)/../flow/config.mk

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# The outline and pins of the 1.1 GHz grade come with its settings. The grid
# is that of the 1.1 GHz grade with the PQ tables on a denser SRAM grid
export PDN_TCL = $(GRADE_DIR)/pdn.tcl

# ------------------------------------------------------------------------------
# Finish
# ------------------------------------------------------------------------------

# Hold closes at global route, so the final database is the flow's own
export FINAL_HOLD_TCL =
