# ============================================================================
# cts_lowpower.tcl
# Tree repair, then power recovery down to a slack floor
# ============================================================================

source [file join [file dirname [info script]] cts.tcl]

# ----------------------------------------------------------------------------
# Power recovery
# ----------------------------------------------------------------------------

# The repair's own recovery (repair_timing -recover_power) resized no cell
# on this design, with or without the ADC inputs in view, so the cells
# are downsized by script
source [file join [file dirname [info script]] power_recovery.tcl]
detailed_placement
check_placement -verbose

estimate_parasitics -placement
foreach scene [get_scenes *] {
  puts [format "cts_lowpower: %-12s setup %7.3f ns, hold %7.3f ns" [get_name $scene] \
          [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}
