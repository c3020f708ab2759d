# ============================================================================
# antigua_rsmp_compact.toml
# Sign-off configuration of release 2.0, the compact derivative
# ============================================================================

include = ["signoff/antigua_rsmp_compact.limits.toml", "signoff/antigua_rsmp.common.toml"]
design  = "designs/antigua_rsmp_compact.json"

# The patched sources come from make switched-src, and the layout is the
# ECO stage's on the compact outline; the timing run that feeds that stage
# reads the compact variant
[vars]
work    = "build/flow"
variant = "compact_eco"

[files]
synth = "build/compact/synth/antigua_rsmp.v"
def   = "$work/results/sky130hd/antigua_rsmp/$variant/6_final.def"
gds   = "$work/results/sky130hd/antigua_rsmp/$variant/6_final.gds"

# The chip's met5 straps meet the block's at the core edges, so each strap is
# fed at both of its ends (x 10.12 and 3074.18 um, 3.2 um wide).
[power]
sources.VDD = [
  ["met5",   11.72,   38.08], ["met5", 3072.58,   38.08],
  ["met5",   11.72,   65.28], ["met5", 3072.58,   65.28],
  ["met5",   11.72,   92.48], ["met5", 3072.58,   92.48],
  ["met5",   11.72,  119.68], ["met5", 3072.58,  119.68],
  ["met5",   11.72,  146.88], ["met5", 3072.58,  146.88],
  ["met5",   11.72,  174.08], ["met5", 3072.58,  174.08],
  ["met5",   11.72,  201.28], ["met5", 3072.58,  201.28],
  ["met5",   11.72,  228.48], ["met5", 3072.58,  228.48],
  ["met5",   11.72,  255.68], ["met5", 3072.58,  255.68],
  ["met5",   11.72,  282.88], ["met5", 3072.58,  282.88],
  ["met5",   11.72,  310.08], ["met5", 3072.58,  310.08],
  ["met5",   11.72,  337.28], ["met5", 3072.58,  337.28],
  ["met5",   11.72,  364.48], ["met5", 3072.58,  364.48],
  ["met5",   11.72,  391.68], ["met5", 3072.58,  391.68],
  ["met5",   11.72,  418.88], ["met5", 3072.58,  418.88],
  ["met5",   11.72,  446.08], ["met5", 3072.58,  446.08],
  ["met5",   11.72,  473.28], ["met5", 3072.58,  473.28],
  ["met5",   11.72,  500.48], ["met5", 3072.58,  500.48],
  ["met5",   11.72,  527.68], ["met5", 3072.58,  527.68],
  ["met5",   11.72,  554.88], ["met5", 3072.58,  554.88],
  ["met5",   11.72,  582.08], ["met5", 3072.58,  582.08],
  ["met5",   11.72,  609.28], ["met5", 3072.58,  609.28],
  ["met5",   11.72,  636.48], ["met5", 3072.58,  636.48],
  ["met5",   11.72,  663.68], ["met5", 3072.58,  663.68],
  ["met5",   11.72,  690.88], ["met5", 3072.58,  690.88],
  ["met5",   11.72,  718.08], ["met5", 3072.58,  718.08],
  ["met5",   11.72,  745.28], ["met5", 3072.58,  745.28],
  ["met5",   11.72,  772.48], ["met5", 3072.58,  772.48],
  ["met5",   11.72,  799.68], ["met5", 3072.58,  799.68],
  ["met5",   11.72,  826.88], ["met5", 3072.58,  826.88],
  ["met5",   11.72,  854.08], ["met5", 3072.58,  854.08],
  ["met5",   11.72,  881.28], ["met5", 3072.58,  881.28],
  ["met5",   11.72,  908.48], ["met5", 3072.58,  908.48],
  ["met5",   11.72,  935.68], ["met5", 3072.58,  935.68],
  ["met5",   11.72,  962.88], ["met5", 3072.58,  962.88],
  ["met5",   11.72,  990.08], ["met5", 3072.58,  990.08],
  ["met5",   11.72, 1017.28], ["met5", 3072.58, 1017.28],
  ["met5",   11.72, 1044.48], ["met5", 3072.58, 1044.48],
  ["met5",   11.72, 1071.68], ["met5", 3072.58, 1071.68],
  ["met5",   11.72, 1098.88], ["met5", 3072.58, 1098.88]
]
sources.VSS = [
  ["met5",   11.72,   24.48], ["met5", 3072.58,   24.48],
  ["met5",   11.72,   51.68], ["met5", 3072.58,   51.68],
  ["met5",   11.72,   78.88], ["met5", 3072.58,   78.88],
  ["met5",   11.72,  106.08], ["met5", 3072.58,  106.08],
  ["met5",   11.72,  133.28], ["met5", 3072.58,  133.28],
  ["met5",   11.72,  160.48], ["met5", 3072.58,  160.48],
  ["met5",   11.72,  187.68], ["met5", 3072.58,  187.68],
  ["met5",   11.72,  214.88], ["met5", 3072.58,  214.88],
  ["met5",   11.72,  242.08], ["met5", 3072.58,  242.08],
  ["met5",   11.72,  269.28], ["met5", 3072.58,  269.28],
  ["met5",   11.72,  296.48], ["met5", 3072.58,  296.48],
  ["met5",   11.72,  323.68], ["met5", 3072.58,  323.68],
  ["met5",   11.72,  350.88], ["met5", 3072.58,  350.88],
  ["met5",   11.72,  378.08], ["met5", 3072.58,  378.08],
  ["met5",   11.72,  405.28], ["met5", 3072.58,  405.28],
  ["met5",   11.72,  432.48], ["met5", 3072.58,  432.48],
  ["met5",   11.72,  459.68], ["met5", 3072.58,  459.68],
  ["met5",   11.72,  486.88], ["met5", 3072.58,  486.88],
  ["met5",   11.72,  514.08], ["met5", 3072.58,  514.08],
  ["met5",   11.72,  541.28], ["met5", 3072.58,  541.28],
  ["met5",   11.72,  568.48], ["met5", 3072.58,  568.48],
  ["met5",   11.72,  595.68], ["met5", 3072.58,  595.68],
  ["met5",   11.72,  622.88], ["met5", 3072.58,  622.88],
  ["met5",   11.72,  650.08], ["met5", 3072.58,  650.08],
  ["met5",   11.72,  677.28], ["met5", 3072.58,  677.28],
  ["met5",   11.72,  704.48], ["met5", 3072.58,  704.48],
  ["met5",   11.72,  731.68], ["met5", 3072.58,  731.68],
  ["met5",   11.72,  758.88], ["met5", 3072.58,  758.88],
  ["met5",   11.72,  786.08], ["met5", 3072.58,  786.08],
  ["met5",   11.72,  813.28], ["met5", 3072.58,  813.28],
  ["met5",   11.72,  840.48], ["met5", 3072.58,  840.48],
  ["met5",   11.72,  867.68], ["met5", 3072.58,  867.68],
  ["met5",   11.72,  894.88], ["met5", 3072.58,  894.88],
  ["met5",   11.72,  922.08], ["met5", 3072.58,  922.08],
  ["met5",   11.72,  949.28], ["met5", 3072.58,  949.28],
  ["met5",   11.72,  976.48], ["met5", 3072.58,  976.48],
  ["met5",   11.72, 1003.68], ["met5", 3072.58, 1003.68],
  ["met5",   11.72, 1030.88], ["met5", 3072.58, 1030.88],
  ["met5",   11.72, 1058.08], ["met5", 3072.58, 1058.08],
  ["met5",   11.72, 1085.28], ["met5", 3072.58, 1085.28],
  ["met5",   11.72, 1112.48], ["met5", 3072.58, 1112.48]
]
