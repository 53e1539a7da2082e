# ==============================================================================
# config.mk
# Layout settings of the block with gated SRAM clocks
# ==============================================================================

LP_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

include $(LP_DIR)/../flow/config.mk

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# The outline and pins of the 1.1 GHz block, which it replaces in its slot,
# come with the block's settings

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
