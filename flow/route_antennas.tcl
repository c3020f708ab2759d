# ============================================================================
# route_antennas.tcl
# Antenna repair and overflow check on the global routes
# ============================================================================

# ----------------------------------------------------------------------------
# Antenna repair
# ----------------------------------------------------------------------------

# The stock repair runs without margin and is skipped. Detailed routing
# lengthens many nets past their global route, so a 30% margin here leaves
# little for the repair after detailed routing, which reroutes every time.
repair_antennas -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# ----------------------------------------------------------------------------
# Overflow
# ----------------------------------------------------------------------------

# An empty incremental round reports the routes as they stand after the
# diodes. The router writes the report only when edges overflow, and any
# overflow stops the flow here.
set congestion $::env(REPORTS_DIR)/congestion_final.rpt
file delete $congestion
global_route -start_incremental
global_route -end_incremental -congestion_report_file $congestion

if {[file exists $congestion]} {
  set channel [open $congestion r]
  set overflow [regexp -all {violation type:} [read $channel]]
  close $channel

  # A level that sets GRT_OVER_RESERVE lets that many edges pass over the
  # reserved capacity, and the detailed router's violation count decides
  if {![info exists ::env(GRT_OVER_RESERVE)] || $overflow > $::env(GRT_OVER_RESERVE)} {
    error "route_antennas: $overflow gcell edges overflow, see $congestion"
  }
  puts "route_antennas: $overflow gcell edges over the reserved capacity, see $congestion; the detailed router decides"
} else {
  puts "route_antennas: no overflow on met1 to met4"
}

write_guides $::env(RESULTS_DIR)/route.guide
