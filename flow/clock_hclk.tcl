# ============================================================================
# clock_hclk.tcl
# Delays the hclk tree to the core tree in shift
# ============================================================================

# In shift, scan_clk reaches the hclk registers through the hclk mux, some
# 2.3 ns at ss ahead of the core registers behind the clock mux and the core
# tree. Delay cells after the hclk mux close that gap, so that hold between
# the trees and the port skew on scan_clk are met. In oct and lidar they only
# delay hclk, whose ports count from its own mean arrival and whose crossings
# ignore latency. The procs of clock_balance.tcl are used here.

set block      [ord::get_db_block]
set shift_slow shift_[lindex $::env(CORNERS) 0]
set shift_fast shift_[lindex $::env(CORNERS) end]
set mux_output [[$block findInst u_hclk_mux.u_cell] findITerm X]
set core_root  [[[$block findInst u_clkmux.u_clock_or] findITerm X] getNet]

# Mean arrival of scan_clk over the sinks below a net
proc hclk_mean {net scene} {
  set below    {}
  set arrivals {}
  balance_walk $net scan_clk [list -scene $scene]
  if {[dict size $arrivals] == 0} {
    error "clock_hclk: scan_clk reaches no sink below [$net getName]"
  }
  set times [dict values $arrivals]
  return [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
}

set core {}
foreach scene [list $shift_slow $shift_fast] {
  dict set core $scene [hclk_mean $core_root $scene]
}
set ratio [expr {[dict get $core $shift_fast] / [dict get $core $shift_slow]}]

# hclk less core at both corners, with the delay still wanted in ss terms
proc hclk_apart {mux_output core ratio} {
  set apart {}
  dict for {scene mean} $core {
    lappend apart [expr {[hclk_mean [$mux_output getNet] $scene] - $mean}]
  }
  return [list {*}$apart [expr {-([tcl::mathop::+ {*}$apart]) / (1.0 + $ratio) - $::env(CTS_HCLK_LEAD)}]]
}

# ----------------------------------------------------------------------------
# Delay cells
# ----------------------------------------------------------------------------

# The delay cells gain less from ss to ff than the core tree's wires, so the
# hclk tree is set as late against the core at ss as it is early at ff. The
# placement estimate gives the long scan_clk nets of the core side about
# 0.1 ns more at ss than extraction does, so the hclk tree is aimed
# CTS_HCLK_LEAD ahead of that point. Each cell goes in right after the mux
# and is timed before the next is chosen, as in the branch balance.
set guess {}
foreach {cell delay} $::env(CTS_HCLK_CELLS) {
  dict set guess $cell $delay
}
set smallest [tcl::mathfunc::min {*}[dict values $guess]]
lassign [$mux_output getAvgXY] found x y
set location [list [expr {$x / double([$block getDefUnits])}] [expr {$y / double([$block getDefUnits])}]]

lassign [hclk_apart $mux_output $core $ratio] slow_apart fast_apart needed
puts [format "clock_hclk: hclk %.3f ns at %s and %.3f ns at %s from the core" $slow_apart $shift_slow $fast_apart $shift_fast]
set count 0
while {$count < 24 && $needed > $smallest / 2.0} {
  set chosen ""
  foreach {cell delay} [lsort -stride 2 -index 1 -real -decreasing $guess] {
    if {$delay <= $needed + $smallest / 2.0} {
      set chosen $cell
      break
    }
  }
  if {$chosen eq ""} break
  [$mux_output getInst] setDoNotTouch 0
  set new [insert_buffer -buffer_cell $chosen -net [[$mux_output getNet] getName] -location $location \
             -buffer_name clk_hclk_delay_[incr count] -net_name clk_hclk_delay_$count]
  [$mux_output getInst] setDoNotTouch 1
  set_dont_touch $new
  estimate_parasitics -placement
  set before $needed
  lassign [hclk_apart $mux_output $core $ratio] slow_apart fast_apart needed
  dict set guess $chosen [expr {max($before - $needed, $smallest / 2.0)}]
}
puts [format "clock_hclk: %d delay cells, hclk %.3f ns at %s and %.3f ns at %s from the core" \
        $count $slow_apart $shift_slow $fast_apart $shift_fast]
