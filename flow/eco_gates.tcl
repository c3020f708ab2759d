# ============================================================================
# eco_gates.tcl
# Useful skew on gated clock branches from extracted parasitics
# ============================================================================

# ECO_GATE_BALANCE holds a pattern of clock gate instances and the setup
# slack in ns at ss under which a gate's capture side is worth a delay
lassign $::env(ECO_GATE_BALANCE) gate_pattern gate_target
if {$gate_pattern eq "" || ![string is double -strict $gate_target]} {
  error "eco_gates: ECO_GATE_BALANCE must hold a gate pattern and a slack in ns"
}

set gate_cells {
  sky130_fd_sc_hd__clkbuf_1
  sky130_fd_sc_hd__clkbuf_2
  sky130_fd_sc_hd__clkbuf_4
  sky130_fd_sc_hd__clkdlybuf4s15_1
  sky130_fd_sc_hd__clkdlybuf4s18_1
  sky130_fd_sc_hd__clkdlybuf4s25_1
  sky130_fd_sc_hd__clkdlybuf4s50_1
}

# Least rise of the worse side that pays for a cell, in ns
set gate_gain 0.010

# Branches are judged in the first mode at ss, and the clock limits are
# kept in every mode at ss
set gate_slow  [dict keys [dict filter $scene_corner value ss_*]]
set gate_scene [lindex $gate_slow 0]
if {$gate_scene eq ""} {
  error "eco_gates: no scene at ss among [dict keys $scene_corner]"
}

# ----------------------------------------------------------------------------
# Arrivals and slacks
# ----------------------------------------------------------------------------

# Mean of early and late rise arrival of the core clock at a pin, or
# nothing in a mode where neither source reaches it
proc gate_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
  if {![regexp {\((?:clk_oct|clk_lid) \^\) r (\S+):(\S+)} $text -> early late]
      || ![string is double -strict $early] || ![string is double -strict $late]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# Mean, earliest and latest arrival over pins, or nothing
proc gate_span {pins scene} {
  set times {}
  foreach pin $pins {
    set time [gate_arrival $pin $scene]
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {[llength $times] == 0} {
    return ""
  }
  list [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
}

proc gate_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Clock pins below a net, through buffers, inverters and clock gates
proc gate_sinks {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst   [$iterm getInst]
    set output [gate_output $inst]
    if {![[$inst getMaster] isBlock] && $output ne "NULL"} {
      set cell [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
      if {[$inst findITerm GCLK] ne "NULL" || [get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        lappend pins {*}[gate_sinks $output]
        continue
      }
    }
    lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
  }
  return $pins
}

proc gate_owner {pin} {
  set name [get_full_name $pin]
  return [string range $name 0 [expr {[string last / $name] - 1}]]
}

# Worst setup at ss of the paths into a branch from outside it (capture)
# and out of it to outside (launch). Paths inside the branch keep their
# slack when it is delayed, and two paths are taken to each end so that
# one from outside shows behind a worse one from inside.
proc gate_slacks {branch} {
  set inside [dict get $branch inside]
  set cells  [dict get $branch cells]
  set count  [expr {8 * [llength $cells] + 10}]
  set capture 1e30
  foreach end [find_timing_paths -path_delay max -scenes $::gate_scene -to $cells \
                 -group_path_count $count -endpoint_path_count 2] {
    if {![dict exists $inside [gate_owner [get_property $end startpoint]]]} {
      set capture [expr {min($capture, [get_property $end slack])}]
    }
  }
  set launch 1e30
  foreach end [find_timing_paths -path_delay max -scenes $::gate_scene -from $cells \
                 -group_path_count $count -endpoint_path_count 1] {
    if {![dict exists $inside [gate_owner [get_property $end endpoint]]]} {
      set launch [expr {min($launch, [get_property $end slack])}]
    }
  }
  list $capture $launch
}

proc gate_scene_slacks {} {
  set slacks {}
  foreach scene [get_scenes *] {
    dict set slacks [get_name $scene] [list [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
  }
  return $slacks
}

# Earliest and latest sink of the whole tree in each mode at ss
proc gate_tree {} {
  set root [[[$::block findInst u_clkmux.u_clock_or] findITerm X] getNet]
  set pins [gate_sinks $root]
  set tree {}
  foreach scene $::gate_slow {
    set span [gate_span $pins $scene]
    if {$span ne ""} {
      dict set tree $scene [lrange $span 1 2]
    }
  }
  return $tree
}

# ----------------------------------------------------------------------------
# Gated branches
# ----------------------------------------------------------------------------

# The delay goes ahead of the gate's CLK pin, so only gates that have that
# net to themselves take one. An insertion removes the wire of the net it
# splits, and a shared gate line would be rerouted whole and timed by the
# estimate, which moves every gate on it.
set gate_branches {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[$inst findITerm GCLK] eq "NULL" || ![string match $gate_pattern $name]} continue
  set sinks [gate_sinks [[$inst findITerm GCLK] getNet]]
  if {[llength $sinks] == 0} continue
  set inside [dict create $name 1]
  foreach pin $sinks {
    dict set inside [gate_owner $pin] 1
  }
  set loads 0
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  if {$loads > 1} {
    puts [format "eco_gates: %-64s shares its clock net with %d loads, left as it is" $name [expr {$loads - 1}]]
  }
  dict set gate_branches $name [dict create inst $inst sinks $sinks inside $inside own [expr {$loads == 1}] \
    cells [get_cells [dict keys $inside]]]
}
if {[dict size $gate_branches] == 0} {
  error "eco_gates: no clock gate matches $gate_pattern"
}

# ----------------------------------------------------------------------------
# Before
# ----------------------------------------------------------------------------

set gate_tree_before   [gate_tree]
set gate_slacks_before [gate_scene_slacks]
set gate_slacks_start  $gate_slacks_before
dict for {name branch} $gate_branches {
  dict set gate_branches $name before [concat [lindex [gate_span [dict get $branch sinks] $gate_scene] 0] [gate_slacks $branch]]
}
dict for {scene span} $gate_tree_before {
  puts [format "eco_gates: %-10s sinks from %.3f to %.3f ns before" $scene {*}$span]
}

# ----------------------------------------------------------------------------
# Delays
# ----------------------------------------------------------------------------

# Branch below the tree's latest sink in every mode at ss, with extra ns
proc gate_within {branch extra} {
  dict for {scene span} $::gate_tree_before {
    set branch_span [gate_span [dict get $branch sinks] $scene]
    if {$branch_span ne "" && [lindex $branch_span 2] + $extra > [lindex $span 1]} {
      return 0
    }
  }
  return 1
}

# No scene loses setup, and hold stays at the ECO margin or above
proc gate_fits {branch slacks_before} {
  dict for {scene slacks} [gate_scene_slacks] {
    lassign $slacks setup hold
    lassign [dict get $slacks_before $scene] setup_before hold_before
    if {$setup < $setup_before - 1e-4 || $hold < min($hold_before, $::hold_goal)} {
      return 0
    }
  }
  return [gate_within $branch 0.0]
}

# Every insertion costs its net a reroute, so a gate is tried only where
# some flavour, at the delay it added in earlier trials, could raise the
# worse side and keep the branch below the latest sink
proc gate_may_help {branch capture launch} {
  if {[dict size $::gate_delays] == 0} {
    return 1
  }
  dict for {cell delay} $::gate_delays {
    if {$delay < $launch - $capture - $::gate_gain && [gate_within $branch $delay]} {
      return 1
    }
  }
  return 0
}

# The gate whose capture side is worst takes a delay if its launch side
# has slack to give, and every round is timed anew because a delay moves
# the neighbours' margins. One cell is put in and each flavour is swapped
# into it. The one that raises the worse of the two sides most is kept if
# it fits.
set gate_count   0
set gate_delays  {}
set gate_touched {}
set gate_refused {}
set gate_added   {}
while {1} {
  set worst ""
  dict for {name branch} $gate_branches {
    if {![dict get $branch own] || $name in $gate_refused || [dict exists $gate_added $name]} continue
    lassign [gate_slacks $branch] capture launch
    if {$capture < $gate_target && $launch - $capture > 2 * $gate_gain
        && ($worst eq "" || $capture < [lindex $worst 1]) && [gate_may_help $branch $capture $launch]} {
      set worst [list $name $capture $launch]
    }
  }
  if {$worst eq ""} break
  lassign $worst name capture launch
  set branch [dict get $gate_branches $name]
  set gate   [dict get $branch inst]
  set pin    [$gate findITerm CLK]
  set old_net [[$pin getNet] getName]
  lassign [$pin getAvgXY] found x y

  # A gate held against repair is freed while its pin is reconnected
  set held [$gate isDoNotTouch]
  $gate setDoNotTouch 0
  set buffer [insert_buffer -buffer_cell [lindex $gate_cells 0] -load_pins [get_pins [$gate getName]/CLK] \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name eco_gate_[incr gate_count] -net_name eco_gate_$gate_count]
  set buffer [$block findInst [get_full_name $buffer]]
  lappend gate_touched $old_net

  set mean [lindex [dict get $branch before] 0]
  set best ""
  set best_worst [expr {min($capture, $launch) + $gate_gain}]
  foreach cell $gate_cells {
    $buffer swapMaster [[ord::get_db] findMaster $cell]
    lassign [gate_slacks $branch] trial_capture trial_launch
    set fits  [gate_fits $branch $gate_slacks_before]
    set added [expr {[lindex [gate_span [dict get $branch sinks] $gate_scene] 0] - $mean}]
    dict set gate_delays $cell $added
    puts [format "eco_gates: %-64s %-32s adds %.3f ns, capture %.3f launch %.3f%s" $name $cell \
            $added $trial_capture $trial_launch [expr {$fits ? "" : ", over a limit"}]]
    if {min($trial_capture, $trial_launch) >= $best_worst && $fits} {
      set best $cell
      set best_worst [expr {min($trial_capture, $trial_launch)}]
    }
  }

  # A buffer taken out again leaves its net with the old pins but without
  # its wire, so the net is dropped from the snapshot to have it rerouted
  if {$best eq ""} {
    set buffer_name [$buffer getName]
    remove_buffers [get_cells $buffer_name]
    $gate setDoNotTouch $held
    if {[$block findInst $buffer_name] ne "NULL"} {
      error "eco_gates: $buffer_name ahead of $name could not be taken out"
    }
    dict unset nets_before $old_net
    lappend gate_refused $name
    puts [format "eco_gates: %-64s no flavour helps" $name]
    continue
  }
  $gate setDoNotTouch $held
  $buffer swapMaster [[ord::get_db] findMaster $best]
  set_dont_touch [get_cells [$buffer getName]]
  dict set gate_added $name $best
  set gate_slacks_before [gate_scene_slacks]
  puts [format "eco_gates: %-64s %s, worse side %.3f to %.3f ns" $name $best [expr {min($capture, $launch)}] $best_worst]
}

# ----------------------------------------------------------------------------
# After, with the changed nets estimated
# ----------------------------------------------------------------------------

# The sign-off SPEF of a corner less the changed nets, which keep the
# placement estimate
proc gate_spef {corner nets} {
  set channel [open $::env(ECO_SPEF_DIR)/$corner.spef r]
  set text [read $channel]
  close $channel
  set changed {}
  foreach name $nets {
    dict set changed [string map {\\ {}} $name] 1
  }
  set blocks [split [string map [list "\n*D_NET " "\x01*D_NET "] $text] "\x01"]
  set names {}
  foreach {line index name} [regexp -all -inline -line {^\*(\d+) (\S+)$} [lindex $blocks 0]] {
    dict set names *$index [string map {\\ {}} $name]
  }
  set kept [list [lindex $blocks 0]]
  foreach block [lrange $blocks 1 end] {
    set name [lindex [split $block " "] 1]
    if {[dict exists $names $name]} {
      set name [dict get $names $name]
    }
    if {![dict exists $changed [string map {\\ {}} $name]]} {
      lappend kept $block
    }
  }
  set path $::env(OBJECTS_DIR)/eco_gates_$corner.spef
  set channel [open $path w]
  puts -nonewline $channel [join $kept "\n"]
  close $channel
  return $path
}

if {[llength $gate_touched] > 0} {
  estimate_parasitics -placement
  foreach corner $corners {
    set spef [gate_spef $corner $gate_touched]
    dict for {scene scene_of} $scene_corner {
      if {$scene_of eq $corner} {
        read_spef -corner $scene $spef
      }
    }
  }
}

set gate_tree_after [gate_tree]
puts ""
puts [format "%-64s %5s %7s  %-16s %7s %8s %8s %8s %8s" "" "" mean cell mean capture capture launch launch]
puts [format "%-64s %5s %7s  %-16s %7s %8s %8s %8s %8s" gate sinks before added after before after before after]
dict for {name branch} $gate_branches {
  lassign [dict get $branch before] mean capture launch
  set after [lindex [gate_span [dict get $branch sinks] $gate_scene] 0]
  lassign [gate_slacks $branch] capture_after launch_after
  set cell [expr {[dict exists $gate_added $name] ? [string map {sky130_fd_sc_hd__ {}} [dict get $gate_added $name]] : "-"}]
  puts [format "%-64s %5d %7.3f  %-16s %7.3f %8.3f %8.3f %8.3f %8.3f" $name [llength [dict get $branch sinks]] \
          $mean $cell $after $capture $capture_after $launch $launch_after]
}
puts ""
dict for {scene span} $gate_tree_after {
  puts [format "eco_gates: %-10s sinks from %.3f to %.3f ns after" $scene {*}$span]
}
dict for {scene slacks} [gate_scene_slacks] {
  puts [format "eco_gates: %-12s setup %7.3f to %7.3f ns  hold %7.3f to %7.3f ns" $scene \
          [lindex [dict get $gate_slacks_start $scene] 0] [lindex $slacks 0] [lindex [dict get $gate_slacks_start $scene] 1] [lindex $slacks 1]]
}
puts "eco_gates: [dict size $gate_added] of [dict size $gate_branches] gates delayed, [llength $gate_refused] refused"
