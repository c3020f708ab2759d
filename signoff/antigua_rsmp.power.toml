# ============================================================================
# antigua_rsmp.power.toml
# Supply feed points of the release 1.0 outline
# ============================================================================

# The chip's met5 straps meet the block's at the core edges, so each strap is
# fed at both of its ends (x 10.12 and 4431.64 um, 3.2 um wide).
[power]
sources.VDD = [
  ["met5",   11.72,   38.08], ["met5", 4430.04,   38.08],
  ["met5",   11.72,   65.28], ["met5", 4430.04,   65.28],
  ["met5",   11.72,   92.48], ["met5", 4430.04,   92.48],
  ["met5",   11.72,  119.68], ["met5", 4430.04,  119.68],
  ["met5",   11.72,  146.88], ["met5", 4430.04,  146.88],
  ["met5",   11.72,  174.08], ["met5", 4430.04,  174.08],
  ["met5",   11.72,  201.28], ["met5", 4430.04,  201.28],
  ["met5",   11.72,  228.48], ["met5", 4430.04,  228.48],
  ["met5",   11.72,  255.68], ["met5", 4430.04,  255.68],
  ["met5",   11.72,  282.88], ["met5", 4430.04,  282.88],
  ["met5",   11.72,  310.08], ["met5", 4430.04,  310.08],
  ["met5",   11.72,  337.28], ["met5", 4430.04,  337.28],
  ["met5",   11.72,  364.48], ["met5", 4430.04,  364.48],
  ["met5",   11.72,  391.68], ["met5", 4430.04,  391.68],
  ["met5",   11.72,  418.88], ["met5", 4430.04,  418.88],
  ["met5",   11.72,  446.08], ["met5", 4430.04,  446.08],
  ["met5",   11.72,  473.28], ["met5", 4430.04,  473.28],
  ["met5",   11.72,  500.48], ["met5", 4430.04,  500.48],
  ["met5",   11.72,  527.68], ["met5", 4430.04,  527.68],
  ["met5",   11.72,  554.88], ["met5", 4430.04,  554.88],
  ["met5",   11.72,  582.08], ["met5", 4430.04,  582.08],
  ["met5",   11.72,  609.28], ["met5", 4430.04,  609.28],
  ["met5",   11.72,  636.48], ["met5", 4430.04,  636.48],
  ["met5",   11.72,  663.68], ["met5", 4430.04,  663.68],
  ["met5",   11.72,  690.88], ["met5", 4430.04,  690.88],
  ["met5",   11.72,  718.08], ["met5", 4430.04,  718.08],
  ["met5",   11.72,  745.28], ["met5", 4430.04,  745.28],
  ["met5",   11.72,  772.48], ["met5", 4430.04,  772.48],
  ["met5",   11.72,  799.68], ["met5", 4430.04,  799.68],
  ["met5",   11.72,  826.88], ["met5", 4430.04,  826.88],
  ["met5",   11.72,  854.08], ["met5", 4430.04,  854.08],
  ["met5",   11.72,  881.28], ["met5", 4430.04,  881.28],
  ["met5",   11.72,  908.48], ["met5", 4430.04,  908.48],
  ["met5",   11.72,  935.68], ["met5", 4430.04,  935.68],
  ["met5",   11.72,  962.88], ["met5", 4430.04,  962.88],
  ["met5",   11.72,  990.08], ["met5", 4430.04,  990.08],
  ["met5",   11.72, 1017.28], ["met5", 4430.04, 1017.28],
  ["met5",   11.72, 1044.48], ["met5", 4430.04, 1044.48],
  ["met5",   11.72, 1071.68], ["met5", 4430.04, 1071.68],
  ["met5",   11.72, 1098.88], ["met5", 4430.04, 1098.88]
]
sources.VSS = [
  ["met5",   11.72,   24.48], ["met5", 4430.04,   24.48],
  ["met5",   11.72,   51.68], ["met5", 4430.04,   51.68],
  ["met5",   11.72,   78.88], ["met5", 4430.04,   78.88],
  ["met5",   11.72,  106.08], ["met5", 4430.04,  106.08],
  ["met5",   11.72,  133.28], ["met5", 4430.04,  133.28],
  ["met5",   11.72,  160.48], ["met5", 4430.04,  160.48],
  ["met5",   11.72,  187.68], ["met5", 4430.04,  187.68],
  ["met5",   11.72,  214.88], ["met5", 4430.04,  214.88],
  ["met5",   11.72,  242.08], ["met5", 4430.04,  242.08],
  ["met5",   11.72,  269.28], ["met5", 4430.04,  269.28],
  ["met5",   11.72,  296.48], ["met5", 4430.04,  296.48],
  ["met5",   11.72,  323.68], ["met5", 4430.04,  323.68],
  ["met5",   11.72,  350.88], ["met5", 4430.04,  350.88],
  ["met5",   11.72,  378.08], ["met5", 4430.04,  378.08],
  ["met5",   11.72,  405.28], ["met5", 4430.04,  405.28],
  ["met5",   11.72,  432.48], ["met5", 4430.04,  432.48],
  ["met5",   11.72,  459.68], ["met5", 4430.04,  459.68],
  ["met5",   11.72,  486.88], ["met5", 4430.04,  486.88],
  ["met5",   11.72,  514.08], ["met5", 4430.04,  514.08],
  ["met5",   11.72,  541.28], ["met5", 4430.04,  541.28],
  ["met5",   11.72,  568.48], ["met5", 4430.04,  568.48],
  ["met5",   11.72,  595.68], ["met5", 4430.04,  595.68],
  ["met5",   11.72,  622.88], ["met5", 4430.04,  622.88],
  ["met5",   11.72,  650.08], ["met5", 4430.04,  650.08],
  ["met5",   11.72,  677.28], ["met5", 4430.04,  677.28],
  ["met5",   11.72,  704.48], ["met5", 4430.04,  704.48],
  ["met5",   11.72,  731.68], ["met5", 4430.04,  731.68],
  ["met5",   11.72,  758.88], ["met5", 4430.04,  758.88],
  ["met5",   11.72,  786.08], ["met5", 4430.04,  786.08],
  ["met5",   11.72,  813.28], ["met5", 4430.04,  813.28],
  ["met5",   11.72,  840.48], ["met5", 4430.04,  840.48],
  ["met5",   11.72,  867.68], ["met5", 4430.04,  867.68],
  ["met5",   11.72,  894.88], ["met5", 4430.04,  894.88],
  ["met5",   11.72,  922.08], ["met5", 4430.04,  922.08],
  ["met5",   11.72,  949.28], ["met5", 4430.04,  949.28],
  ["met5",   11.72,  976.48], ["met5", 4430.04,  976.48],
  ["met5",   11.72, 1003.68], ["met5", 4430.04, 1003.68],
  ["met5",   11.72, 1030.88], ["met5", 4430.04, 1030.88],
  ["met5",   11.72, 1058.08], ["met5", 4430.04, 1058.08],
  ["met5",   11.72, 1085.28], ["met5", 4430.04, 1085.28],
  ["met5",   11.72, 1112.48], ["met5", 4430.04, 1112.48]
]
