# ============================================================================
# clock_balance.tcl
# Delays early branches of clk_core at the slow corner
# ============================================================================

# Mean of early and late rise arrival of the core clock at a pin
proc balance_arrival {pin clock scene} {
  with_output_to_variable text [list report_arrival {*}$scene -digits 4 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

proc balance_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Clock input of a tree cell: A of a buffer or inverter, CLK of a gate
proc balance_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  error "clock_balance: [$inst getName] has no clock input"
}

proc balance_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# ----------------------------------------------------------------------------
# Tree below the mux
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set scene [expr {[info exists ::env(CORNERS)] ? [list -scene [lindex $::env(CORNERS) 0]] : {}}]
set root  [[[$block findInst u_clkmux.u_clock_or] findITerm X] getNet]
set clock ""
foreach name {clk_oct clk_lid} {
  if {[balance_arrival [get_pins u_clkmux.u_clock_or/X] $name $scene] ne ""} {
    set clock $name
  }
}
if {$clock eq ""} {
  error "clock_balance: no source clock reaches the mux output"
}

# A tree cell is a buffer, an inverter or a clock gate. Every other load is
# a sink, and the out_clk driver keeps its own timing.
proc balance_walk {net clock scene} {
  upvar 1 below below arrivals arrivals
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    set output [balance_output $inst]
    if {$output ne "NULL" && [$output getName] eq "out_clk"} continue
    set tree 0
    if {![$master isBlock] && $output ne "NULL"} {
      set lib  [lindex [get_lib_cells */[$master getName]] 0]
      set tree [expr {[$inst findITerm GCLK] ne "NULL" || [get_property $lib is_buffer] || [get_property $lib is_inverter]}]
    }
    if {$tree} {
      set under [balance_walk $output $clock $scene]
      dict set below $inst $under
      lappend sinks {*}$under
    } else {
      set time [balance_arrival [balance_pin $iterm] $clock $scene]
      if {$time ne ""} {
        dict set arrivals $iterm $time
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

set below    {}
set arrivals {}
set sinks    [balance_walk $root $clock $scene]
if {[llength $sinks] == 0} {
  error "clock_balance: no sink of $clock below [$root getName]"
}

set times   [dict values $arrivals]
set latest  [tcl::mathfunc::max {*}$times]
set lowest  [expr {$latest - $::env(CTS_BALANCE_WINDOW)}]
set centre  [expr {$latest - $::env(CTS_BALANCE_WINDOW) / 2.0}]
puts [format "clock_balance: %d sinks from %.3f to %.3f ns" [llength $sinks] [tcl::mathfunc::min {*}$times] $latest]

# ----------------------------------------------------------------------------
# Branches to delay
# ----------------------------------------------------------------------------

# From the root down, the first cell whose sinks all fit in half the window
# is delayed as a whole, to the middle of the window. Trunk repeaters never
# are, because every later segment hangs on them.
proc balance_span {sinks} {
  upvar 1 arrivals arrivals
  set times [lmap iterm $sinks {dict get $arrivals $iterm}]
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

set pending {}
set queue   [lmap iterm [$root getITerms] {expr {[$iterm isOutputSignal] ? [continue] : [$iterm getInst]}}]
while {[llength $queue] > 0} {
  set inst  [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {![dict exists $below $inst] || [llength [dict get $below $inst]] == 0} continue
  lassign [balance_span [dict get $below $inst]] early late
  if {$early >= $lowest} continue
  set fixed [string match clk_trunk_* [$inst getName]]
  if {!$fixed && $late - $early <= $::env(CTS_BALANCE_WINDOW) / 2.0} {
    lappend pending [list $inst [expr {$centre - ($early + $late) / 2.0}]]
    continue
  }
  foreach iterm [[balance_output $inst] getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend queue [$iterm getInst]
    }
  }
}

# ----------------------------------------------------------------------------
# Delay cells
# ----------------------------------------------------------------------------

# Cells go in one at a time ahead of the branch, each timed before the next
# is chosen. The guesses are the cells' delays at light load at ss, and
# each is replaced by what its cell last added.
set guess {}
foreach {cell delay} $::env(CTS_BALANCE_CELLS) {
  dict set guess $cell $delay
}
set smallest [tcl::mathfunc::min {*}[dict values $guess]]

set count 0
foreach entry $pending {
  lassign $entry inst needed
  set input [balance_input $inst]
  set probe [balance_pin [lindex [dict get $below $inst] 0]]
  set start [balance_arrival $probe $clock $scene]
  set added 0.0
  for {set cells 0} {$cells < 8 && $needed - $added > $smallest / 2.0} {incr cells} {
    set chosen ""
    foreach {cell delay} [lsort -stride 2 -index 1 -real -decreasing $guess] {
      if {$delay <= $needed - $added + $smallest / 2.0} {
        set chosen $cell
        break
      }
    }
    if {$chosen eq ""} break
    lassign [$input getAvgXY] found x y
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set new [insert_buffer -buffer_cell $chosen -load_pins [balance_pin $input] \
               -location [list [expr {$x / double([$block getDefUnits])}] [expr {$y / double([$block getDefUnits])}]] \
               -buffer_name clk_delay_[incr count] -net_name clk_delay_$count]
    set_dont_touch $new
    $inst setDoNotTouch $kept
    estimate_parasitics -placement
    set now   [balance_arrival $probe $clock $scene]
    set step  [expr {$now - $start - $added}]
    set added [expr {$now - $start}]
    dict set guess $chosen [expr {max($step, $smallest / 2.0)}]
  }
  puts [format "clock_balance: %-40s %.3f ns wanted, %.3f ns added" [$inst getName] $needed $added]
}
puts "clock_balance: $count delay cells"
