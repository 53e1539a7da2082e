# ------------------------------------------------------------------------------
# tmo_eco.toml
# Sign-off configuration of the stage 1 gate ECO
# ------------------------------------------------------------------------------

# The routed layout of release 1.1 with the ECO script applied, against the
# RTL and testbench with the ECO's patch, which make copies under $build/eco
include = ["signoff/tmo.limits.toml", "signoff/tmo_grade_1g1.toml",
           "signoff/tmo_block.toml", "signoff/tmo_feed_release.toml"]
name    = "tmo-eco"
design  = "$build/eco/src/design.json"

[vars]
build = "build"

[files]
synth = "$build/eco/synth/tmo.v"
def   = "$build/eco/layout/final.def"
gds   = "$build/eco/layout/final.gds"

# ------------------------------------------------------------------------------
# Frozen layout
# ------------------------------------------------------------------------------

# The ECO moves one input of the enable OR to an existing net, so no cell,
# pin, clock tree branch or placement of release 1.1 may change
[frozen]
start  = "$build/layout/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "a metal and pin change on the routed database of release 1.1"

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# make handoff writes them from the ECO database into $build/handoff
[[rebuilt]]
committed = "handoff/tmo.lef"
built     = "$build/handoff/tmo.lef"

[[rebuilt]]
committed = "handoff/tmo_*.lib"
built     = "$build/handoff/tmo_*.lib"

[[rebuilt]]
committed = "handoff/tmo_*.sdc"
built     = "$build/handoff/tmo_*.sdc"

# ------------------------------------------------------------------------------
# Size of the change
# ------------------------------------------------------------------------------

# One pin moves from take to enter: no cell is added, removed, resized or
# moved, and only those two nets are routed again
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 2
