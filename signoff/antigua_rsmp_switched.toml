# ============================================================================
# antigua_rsmp_switched.toml
# Sign-off configuration of release 1.1 (STATUS.SWITCHED)
# ============================================================================

include = ["signoff/antigua_rsmp.limits.toml", "signoff/antigua_rsmp.common.toml",
           "signoff/antigua_rsmp.power.toml"]
design  = "designs/antigua_rsmp_switched.json"

# The patched sources and their synthesis are made by make switched-src and
# make switched-synth. The layout is that of release 1.0 with fourteen cells
# added in free sites, the base-layer fallback of run R19.
[vars]
work    = "build/flow"
variant = "switched"

[files]
synth = "build/switched/synth/antigua_rsmp.v"
def   = "$work/results/sky130hd/antigua_rsmp/$variant/6_final.def"
gds   = "$work/results/sky130hd/antigua_rsmp/$variant/6_final.gds"

# ----------------------------------------------------------------------------
# Change on the release 1.0 layout
# ----------------------------------------------------------------------------

# The spare cells could not build the flag within the 0.75 ns slew limit
# (run R18), so new cells take free sites beside the AHB logic. Only fill
# cells make room there, and every other released cell stays where it was.
[frozen]
start  = "$work/results/sky130hd/antigua_rsmp/eco/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
layers = ["via4", "met5"]
reason = "Release 1.1 adds fourteen cells in free sites beside the AHB logic, where fill cells are taken out and put back around them. Every other cell, the pins and the outline stay as released, and the supply grid on via4 and met5 is not touched."

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# The fourteen cells of the flag are the only ones added. Fill cells are
# not counted
[[goal]]
figure = "cells_added"
max    = 14

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "nets_rerouted"
