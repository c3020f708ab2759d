# ============================================================================
# report_cts.tcl
# Clock insertion, leg match and skew at ss
# ============================================================================

set mode   $::env(REPORT_MODE)
set stage  [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "4_cts"}]
set report $::env(REPORTS_DIR)/cts_trial_$mode.rpt

foreach liberty $::env(SLOW_LIB_FILES) {
  read_liberty $liberty
}
read_db $::env(RESULTS_DIR)/$stage.odb
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set block  [ord::get_db_block]
set dbu    [$block getDefUnits]
set source [expr {$mode eq "lidar" ? "clk_lid" : "clk_oct"}]

# Rise arrival of the source clock at a pin, midway between early and late
proc arrival {clock pin} {
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0} {
    return ""
  }
  if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  return [list $early $late]
}

proc pin_x {pin} {
  set name [get_full_name $pin]
  set slash [string last / $name]
  if {$slash < 0} {
    set box [[$::block findBTerm $name] getBBox]
  } else {
    set box [[$::block findInst [string range $name 0 [expr {$slash - 1}]]] getBBox]
  }
  return [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
}

# ----------------------------------------------------------------------------
# Sinks of clk_core
# ----------------------------------------------------------------------------

# Every rising-edge register and every SRAM clock pin behind the mux. The
# mux's own flops run on the source clocks ahead of it and are left out.
set sinks {}
foreach pin [concat [all_registers -edge_triggered -clock_pins] [get_pins -hierarchical */clk0] \
               [get_pins -hierarchical */clk1]] {
  set name [get_full_name $pin]
  if {[string match u_clkmux.* $name]} continue
  set times [arrival $source $pin]
  if {$times eq ""} continue
  lassign $times early late
  dict set sinks $name [list [expr {($early + $late) / 2}] [pin_x $pin] $early $late]
}
if {[dict size $sinks] == 0} {
  error "report_cts: no sink of $source found"
}

# The port carries the generated out_clk, whose arrival includes the tree
set port [arrival out_clk [get_ports out_clk]]

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

set latencies [lmap {name value} $sinks {lindex $value 0}]
set earliest  [tcl::mathfunc::min {*}$latencies]
set latest    [tcl::mathfunc::max {*}$latencies]
set mean      [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
set east_x    [tcl::mathfunc::max {*}[lmap {name value} $sinks {lindex $value 1}]]

set output [open $report w]
puts $output [format "Clock tree trial of antigua_rsmp, mode %s, source %s, corner ss 1.60 V 100 C" $mode $source]
puts $output [format "Database: %s.odb. Latency is the mean of early and late arrival." $stage]
puts $output ""
puts $output [format "%-40s %10s" figure ns]
puts $output [format "%-40s %10d" "clk_core sinks" [dict size $sinks]]
puts $output [format "%-40s %10.3f" "earliest sink" $earliest]
puts $output [format "%-40s %10.3f" "mean sink" $mean]
puts $output [format "%-40s %10.3f" "latest sink" $latest]
puts $output [format "%-40s %10.3f" "skew, latest less earliest" [expr {$latest - $earliest}]]
if {$port ne ""} {
  puts $output [format "%-40s %10.3f" "out_clk port" [expr {([lindex $port 0] + [lindex $port 1]) / 2}]]
}

# The far east sinks are those within 150 um of the easternmost one
puts $output ""
puts $output [format "%-60s %9s %9s" "far east sink" "x um" latency]
set east {}
dict for {name value} $sinks {
  lassign $value latency x
  if {$x > $east_x - 150.0} {
    lappend east [list $latency $x $name]
  }
}
foreach entry [lrange [lsort -real -decreasing -index 0 $east] 0 9] {
  lassign $entry latency x name
  puts $output [format "%-60s %9.0f %9.3f" $name $x $latency]
}

# Per-sink latencies, kept for the leg comparison of the other mode
set listing [open $::env(REPORTS_DIR)/cts_sinks_$mode.txt w]
dict for {name value} $sinks {
  puts $listing [format "%s %.4f" $name [lindex $value 0]]
}
if {$port ne ""} {
  puts $listing [format "out_clk %.4f" [expr {([lindex $port 0] + [lindex $port 1]) / 2}]]
}
close $listing

# Legs: the same sink reached from clk_oct and from clk_lid
set other [expr {$mode eq "lidar" ? "oct" : "lidar"}]
if {[file exists $::env(REPORTS_DIR)/cts_sinks_$other.txt]} {
  set channel [open $::env(REPORTS_DIR)/cts_sinks_$other.txt r]
  set largest 0.0
  set largest_name ""
  foreach line [split [read $channel] \n] {
    if {[llength $line] != 2} continue
    lassign $line name latency
    if {$name eq "out_clk"} {
      if {$port eq ""} continue
      set here [expr {([lindex $port 0] + [lindex $port 1]) / 2}]
    } elseif {[dict exists $sinks $name]} {
      set here [lindex [dict get $sinks $name] 0]
    } else {
      continue
    }
    if {abs($here - $latency) > $largest} {
      set largest [expr {abs($here - $latency)}]
      set largest_name $name
    }
  }
  close $channel
  puts $output ""
  puts $output [format "%-40s %10.3f  (%s)" "largest leg difference, $mode against $other" $largest $largest_name]
}
close $output

# ----------------------------------------------------------------------------
# Clock path to the output stage
# ----------------------------------------------------------------------------

set latest [lindex [lsort -real -decreasing -index 0 [lmap {name value} $sinks {list [lindex $value 0] $name}]] 0 1]
set output [open $report a]
puts $output ""
puts $output "latest sink $latest"
puts $output "clock path through the tree to the out_valid register and the out_clk port:"
close $output
report_checks -to [get_ports out_valid] -format full_clock_expanded -fields {fanout cap slew} -digits 3 >> $report
