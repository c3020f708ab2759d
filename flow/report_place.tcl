# ============================================================================
# report_place.tcl
# Placed timing, memory reads and utilization at ss
# ============================================================================

set mode   $::env(REPORT_MODE)
set report $::env(REPORTS_DIR)/place_$mode.rpt

# One corner only, so that forwarded and generated clocks are not mixed
foreach liberty $::env(SLOW_LIB_FILES) {
  read_liberty $liberty
}
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set block  [ord::get_db_block]
set dbu    [$block getDefUnits]
set output [open $report w]

proc line {args} {
  puts $::output [format {*}$args]
}

proc rule {title} {
  line "\n%s\n%s\n%s" [string repeat = 78] $title [string repeat = 78]
}

proc worst_path {args} {
  set ends [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack {*}$args]
  if {[llength $ends] == 0} {
    return {}
  }
  return [lindex $ends 0]
}

proc box_of {pin} {
  set name [get_full_name $pin]
  set slash [string last / $name]
  if {$slash < 0} {
    return [[$::block findBTerm $name] getBBox]
  }
  return [[$::block findInst [string range $name 0 [expr {$slash - 1}]]] getBBox]
}

# Gap between two pins' cells in um, from the edge of a macro
proc distance {from to} {
  set a [box_of $from]
  set b [box_of $to]
  set dx [expr {max(0, max([$a xMin], [$b xMin]) - min([$a xMax], [$b xMax]))}]
  set dy [expr {max(0, max([$a yMin], [$b yMin]) - min([$a yMax], [$b yMax]))}]
  return [expr {($dx + $dy) / double($::dbu)}]
}

line "Placed timing of antigua_rsmp, mode %s, corner ss 1.60 V 100 C" $mode
line "Constraints: %s" $::env(REPORT_SDC)

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------

rule "Setup slack by clock"
foreach clock [all_clocks] {
  set name [get_name $clock]
  set end  [worst_path -to [get_clocks $name]]
  if {$end eq ""} continue
  line "%-12s %9.3f ns" $name [get_property $end slack]
}
line "%-12s %9.3f ns" worst [sta::worst_slack -max]
line "%-12s %9.3f ns" total [sta::total_negative_slack -max]

rule "Worst 20 setup paths"
set paths [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
line "%9s  %9s  %-50s %s" slack "length" startpoint endpoint
foreach end [lrange $paths 0 19] {
  set from [get_property $end startpoint]
  set to   [get_property $end endpoint]
  line "%9.3f  %7.0fum  %-50s %s" [get_property $end slack] [distance $from $to] \
    [get_full_name $from] [get_full_name $to]
}
close $output
report_checks -path_delay max -group_path_count 1 -sort_by_slack -format full_clock_expanded \
  -fields {capacitance slew fanout} -digits 3 >> $report
set output [open $report a]

# ----------------------------------------------------------------------------
# Memory half-cycle reads
# ----------------------------------------------------------------------------

# Read data leaves each SRAM after the falling edge and has half a cycle to
# its register. The SRAM has a typical view only, derated 10% in the SDC, so
# every figure here is an estimate.
rule "Half-cycle memory reads (estimates, typical SRAM view)"
line "%-34s %-5s %9s  %7s  %s" macro port slack length endpoint
set captures {}
foreach inst [lsort [lmap cell [get_cells -hierarchical *u_macro] {get_full_name $cell}]] {
  foreach port {dout0 dout1} {
    set end [worst_path -through [get_pins "$inst/$port\[*\]"]]
    if {$end eq ""} continue
    set to [get_property $end endpoint]
    line "%-34s %-5s %9.3f  %5.0fum  %s" $inst $port [get_property $end slack] \
      [distance [get_property $end startpoint] $to] [get_full_name $to]
    if {[string match *coef_ram* $inst]} {
      foreach capture [find_timing_paths -path_delay max -through [get_pins "$inst/$port\[*\]"] \
                         -group_path_count 64 -endpoint_path_count 1] {
        lappend captures [get_full_name [get_property [get_property $capture endpoint] instance]]
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Coefficient broadcast
# ----------------------------------------------------------------------------

# The coefficient registers beside the RAMs feed every bank's multipliers in
# one full cycle
rule "Coefficient broadcast from the registers beside the RAMs"
set captures [lsort -unique $captures]
line "registers %d" [llength $captures]
if {[llength $captures] > 0} {
  set ends [find_timing_paths -path_delay max -from [get_cells $captures] \
              -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
  line "%9s  %7s  %-50s %s" slack length startpoint endpoint
  set shown 0
  foreach end $ends {
    set from [get_property $end startpoint]
    set to   [get_property $end endpoint]
    if {[regexp {/SC[DE]$} [get_full_name $to]]} continue
    line "%9.3f  %5.0fum  %-50s %s" [get_property $end slack] [distance $from $to] \
      [get_full_name $from] [get_full_name $to]
    if {[incr shown] == 10} break
  }
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

rule "Utilization"
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set tap_area  0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
line "%-34s %12d" "standard cells" $cells
line "%-34s %12.0f um2" "standard-cell area" $cell_area
line "%-34s %12.0f um2" "tap area" $tap_area
line "%-34s %12.0f um2" "macro area" $macro_area
line "%-34s %12.0f um2" "core area" $core_area
line "%-34s %12.1f %%" "cells and macros over core" [expr {100 * ($cell_area + $macro_area) / $core_area}]
line "%-34s %12.1f %%" "with taps" [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]
line "%-34s %12.1f %%" "cells over the core less macros" [expr {100 * ($cell_area + $tap_area) / ($core_area - $macro_area)}]
close $output

# ----------------------------------------------------------------------------
# Supply drop, routing estimate and layout
# ----------------------------------------------------------------------------

# Only the flow's own mode runs these, and writes the DEF for the picture
if {$::env(REPORT_SDC) ne [lindex $::env(MODE_SDC_FILES) 0]} {
  exit
}
write_def $::env(RESULTS_DIR)/3_place.def

# Each SRAM is taken at 6 mW, and the grid is fed along its met5 straps
set_power_activity -global -activity 0.2
foreach inst [get_cells -hierarchical *u_macro] {
  set_pdnsim_inst_power -inst [get_full_name $inst] -power 0.006
}
set output [open $report a]
rule "Static supply drop at 6 mW a macro (activity 0.2)"
foreach net {VDD VSS} {
  set voltage_file $::env(REPORTS_DIR)/place_ir_$net.csv
  analyze_power_grid -net $net -source_type STRAPS -voltage_file $voltage_file
  set channel [open $voltage_file r]
  gets $channel
  set volts {}
  foreach row [split [read $channel] \n] {
    set fields [split $row ,]
    if {[llength $fields] >= 6} {
      lappend volts [lindex $fields end]
    }
  }
  close $channel
  # Drop from the slow corner's 1.60 V supply
  if {$net eq "VDD"} {
    set worst [expr {1.60 - [tcl::mathfunc::min {*}$volts]}]
  } else {
    set worst [tcl::mathfunc::max {*}$volts]
  }
  line "%-6s worst drop %7.2f mV  %5.2f %% of 1.60 V" $net [expr {$worst * 1000}] [expr {$worst / 1.60 * 100}]
}
close $output

source $::env(DESIGN_DIR)/route.tcl
set congestion $::env(REPORTS_DIR)/place_congestion.rpt
file delete -force $congestion
global_route -allow_congestion -congestion_iterations 10 -congestion_report_file $congestion

# Overflowing routing cells, from the router's congestion report
set edges 0
set tracks 0
set places {}
# The router writes no report when nothing overflows
set rows {}
if {[file exists $congestion]} {
  set channel [open $congestion r]
  set rows [split [read $channel] \n]
  close $channel
}
foreach row $rows {
  if {[regexp {congestion:(\d+)} $row -> excess]} {
    incr edges
    incr tracks $excess
  }
  if {[regexp {bbox = \(([\d.]+), ([\d.]+)\)} $row -> x y]} {
    dict incr places [format "%.0f %.0f" [expr {round($x / 50) * 50}] [expr {round($y / 50) * 50}]]
  }
}
set output [open $report a]
rule "Global routing estimate on met1 to met4"
line "%-34s %12d" "overflowing routing-cell edges" $edges
line "%-34s %12d" "tracks over capacity" $tracks
line "Most crowded 50 um squares (x y, edges):"
foreach {place count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $places] 0 9] {
  line "  %-14s %4d" $place $count
}
close $output
