# ============================================================================
# antigua_rsmp.toml
# Sign-off configuration of antigua_rsmp
# ============================================================================

include = ["signoff/antigua_rsmp.limits.toml", "signoff/antigua_rsmp.common.toml",
           "signoff/antigua_rsmp.power.toml"]
design  = "design.json"

# The layout's work folder and flow variant; others are named with
# -D work=FOLDER and -D variant=NAME. The final layout is the ECO stage's,
# and the timing run that feeds that stage reads the base variant.
[vars]
work    = "build/flow"
variant = "eco"

# The DEF, because OpenROAD cannot read the router's own database
[files]
synth = "build/synth/antigua_rsmp.v"
def   = "$work/results/sky130hd/antigua_rsmp/$variant/6_final.def"
gds   = "$work/results/sky130hd/antigua_rsmp/$variant/6_final.gds"
