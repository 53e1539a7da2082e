# ------------------------------------------------------------------------------
# tmo_1g2.toml
# Sign-off configuration of the 1.2 GHz speed grade
# ------------------------------------------------------------------------------

# The function of the 1.1 GHz block laid out anew for 833 ps, from the copy of
# its sources that make writes under $build/1g2/src
include = ["signoff/tmo-1g2.limits.toml", "signoff/tmo_grade_1g2.toml",
           "signoff/tmo_block.toml", "signoff/tmo_feed_release.toml"]
name    = "tmo-1g2"
design  = "$build/1g2/src/design.json"

[vars]
build = "build"

[files]
synth = "$build/1g2/synth/tmo.v"
def   = "$build/1g2/layout/final.def"
gds   = "$build/1g2/layout/final.gds"

# ------------------------------------------------------------------------------
# Frozen layout
# ------------------------------------------------------------------------------

# A drop-in for the 1.1 GHz block: the SoC floorplan takes either grade's
# abstract in the same place. Placement and clock tree are laid out anew for the
# shorter period. The check compares the list of ports, each pin's layer and
# rectangle, each pin's neighbour along its edge, and the die area with the
# final DEF of the 1.1 GHz block. Supply pins are held by make grade-pins, which
# compares every pin of both abstracts.
[frozen]
start  = "$build/layout/final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the 1.2 GHz grade drops into the place of the 1.1 GHz block, whose final layout make rebuilds"

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# make grade-handoff writes them from the grade's database into $build/1g2/handoff
[[rebuilt]]
committed = "handoff/1g2/tmo.lef"
built     = "$build/1g2/handoff/tmo.lef"

[[rebuilt]]
committed = "handoff/1g2/tmo_*.lib"
built     = "$build/1g2/handoff/tmo_*.lib"

[[rebuilt]]
committed = "handoff/1g2/tmo_*.sdc"
built     = "$build/1g2/handoff/tmo_*.sdc"
