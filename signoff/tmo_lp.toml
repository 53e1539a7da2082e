# ------------------------------------------------------------------------------
# tmo_lp.toml
# Sign-off configuration of the block with gated SRAM clocks
# ------------------------------------------------------------------------------

# The function of the 1.1 GHz block with a clock gate on every SRAM clock pin,
# laid out anew at 909 ps from the copy of its sources that make writes under
# $build/lp/src
include = ["signoff/tmo-lp.limits.toml", "signoff/tmo_grade_1g1.toml",
           "signoff/tmo_block.toml", "signoff/tmo_feed_release.toml"]
name    = "tmo-lp"
design  = "$build/lp/src/design.json"

[vars]
build = "build"

[files]
synth = "$build/lp/synth/tmo.v"
def   = "$build/lp/layout/final.def"
gds   = "$build/lp/layout/final.gds"

# ------------------------------------------------------------------------------
# Frozen layout
# ------------------------------------------------------------------------------

# A replacement for the 1.1 GHz block in the same slot: the SoC floorplan
# takes its abstract in the same place. Placement and clock tree are laid out
# anew. The check compares the list of ports, each pin's layer and rectangle,
# each pin's neighbour along its edge, and the die area with the final DEF of
# the 1.1 GHz block. Supply pins are held by make lp-pins, which compares
# every pin of both abstracts.
[frozen]
start  = "$build/layout/final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the layout with gated SRAM clocks replaces the 1.1 GHz block in its slot, whose final layout make rebuilds"

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# make lp-handoff writes them from the database into $build/lp/handoff
[[rebuilt]]
committed = "handoff/lp/tmo.lef"
built     = "$build/lp/handoff/tmo.lef"

[[rebuilt]]
committed = "handoff/lp/tmo_*.lib"
built     = "$build/lp/handoff/tmo_*.lib"

[[rebuilt]]
committed = "handoff/lp/tmo_*.sdc"
built     = "$build/lp/handoff/tmo_*.sdc"
