# ------------------------------------------------------------------------------
# tmo.toml
# Sign-off configuration of the 1.1 GHz tmo block
# ------------------------------------------------------------------------------

include = ["signoff/tmo.limits.toml", "signoff/tmo_grade_1g1.toml",
           "signoff/tmo_block.toml", "signoff/tmo_feed_release.toml"]
design  = "design.json"

# A layout built elsewhere: signoff run ... -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/synth/tmo.v"
def   = "$build/layout/final.def"
gds   = "$build/layout/final.gds"

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# make handoff writes them from the final database into $build/handoff
[[rebuilt]]
committed = "handoff/tmo.lef"
built     = "$build/handoff/tmo.lef"

[[rebuilt]]
committed = "handoff/tmo_*.lib"
built     = "$build/handoff/tmo_*.lib"

[[rebuilt]]
committed = "handoff/tmo_*.sdc"
built     = "$build/handoff/tmo_*.sdc"
