# ------------------------------------------------------------------------------
# tmo.toml
# Sign-off configuration of the tmo block of release 1.1
# ------------------------------------------------------------------------------

# The routed layout that make rebuilds unchanged. The shipped block is the
# ECO's, whose configuration holds the hand-off views.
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
