# ------------------------------------------------------------------------------
# tmo_compact.toml
# Sign-off configuration of the compact outline
# ------------------------------------------------------------------------------

# The function of the 1.1 GHz block, laid out on a 174.8 x 118.2 um die
include = ["signoff/tmo-compact.limits.toml", "signoff/tmo_grade_1g1.toml",
           "signoff/tmo_block.toml", "signoff/tmo_feed_compact.toml"]
name    = "tmo-compact"
design  = "design.json"

[vars]
build = "build"

[files]
synth = "$build/compact/synth/tmo.v"
def   = "$build/compact/layout/final.def"
gds   = "$build/compact/layout/final.gds"

# ------------------------------------------------------------------------------
# Frozen layout
# ------------------------------------------------------------------------------

# The check compares the list of the block's ports with the final DEF of the
# 1.1 GHz block (ports), and for each signal pin the edge that it stands on
# and its order along that edge (pin_order). Pin shapes, places and the outline
# differ, since the die is smaller.
[frozen]
start  = "$build/layout/final.def"
keep   = ["ports", "pin_order"]
reason = "the set-top SoC keeps its NoC and neighbour wiring topology, so the compact block has the same ports in the same order on each edge"

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# make compact-handoff writes them from the compact database into
# $build/compact/handoff
[[rebuilt]]
committed = "handoff/compact/tmo.lef"
built     = "$build/compact/handoff/tmo.lef"

[[rebuilt]]
committed = "handoff/compact/tmo_*.lib"
built     = "$build/compact/handoff/tmo_*.lib"

[[rebuilt]]
committed = "handoff/compact/tmo_*.sdc"
built     = "$build/compact/handoff/tmo_*.sdc"
