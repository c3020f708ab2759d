# ============================================================================
# lockup_paths.tcl
# Chain-5 lockup latch paths of one corner
# ============================================================================

foreach library $::env(AHB_LIBERTY) {
  read_liberty $library
}
read_db $::env(AHB_DESIGN)
read_spef $::env(AHB_SPEF)

set ::clock_tree_built 1
read_sdc $::env(AHB_SDC)

# Into the latch from the last hclk-tree flop, and out of it to the first
# clk_core-tree flop, in shift mode
set channel [open $::env(AHB_REPORT) w]
puts $channel "Chain lockup latches in shift, $::env(AHB_CORNER): endpoint, required, arrival, slack (ns)"
foreach latch [get_cells scan_lockup_*] {
  set name [get_full_name $latch]
  foreach kind {max min} {
    sta::redirect_string_begin
    report_checks -path_delay $kind -to [get_pins $name/D] -format end -digits 3
    report_checks -path_delay $kind -through [get_pins $name/Q] -format end -digits 3
    set text [sta::redirect_string_end]
    if {[regexp -all {\((MET|VIOLATED)\)} $text] != 2} {
      error "lockup_paths: $kind paths into and out of $name not found"
    }
    foreach line [split $text "\n"] {
      if {[regexp {\((MET|VIOLATED)\)} $line]} {
        puts $channel "$kind  [string trim $line]"
      }
    }
  }
}
close $channel
