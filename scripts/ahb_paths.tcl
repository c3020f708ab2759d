# ============================================================================
# ahb_paths.tcl
# Worst AHB port paths and hclk tree of one corner
# ============================================================================

foreach library $::env(AHB_LIBERTY) {
  read_liberty $library
}
read_db $::env(AHB_DESIGN)
read_spef $::env(AHB_SPEF)

set ::clock_tree_built 1
read_sdc $::env(AHB_SDC)

# Output and input groups of the AHB port, and the three read bits that
# REVISION drives
set groups [list \
  outputs  [get_ports {hrdata[*] hreadyout hresp}] {} \
  revision [get_ports {hrdata[0] hrdata[8] hrdata[10]}] {} \
  inputs   {} [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]]

set channel [open $::env(AHB_REPORT) w]
puts $channel [format "%-9s %-6s %-4s %10s  %s" group corner kind slack_ns endpoint]
foreach {name to from} $groups {
  foreach kind {max min} {
    if {$to ne ""} {
      set path [find_timing_paths -path_delay $kind -to $to -sort_by_slack]
    } else {
      set path [find_timing_paths -path_delay $kind -from $from -sort_by_slack]
    }
    if {$path eq ""} {
      error "ahb_paths: no $kind path for $name"
    }
    puts $channel [format "%-9s %-6s %-4s %10.3f  %s" $name $::env(AHB_CORNER) $kind \
                     [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
}

# Insertion and skew of the hclk tree, the select's clock pin among its sinks
sta::redirect_string_begin
report_clock_latency -clock hclk
set latency [sta::redirect_string_end]
puts $channel ""
puts $channel "hclk tree, $::env(AHB_CORNER)"
puts $channel [string trim $latency]
close $channel
