# ============================================================================
# eco.tcl
# Timing ECO on the routed layout with sign-off parasitics
# ============================================================================

set corners    $::env(ECO_CORNERS)
set modes      $::env(ECO_MODES)
set setup_goal $::env(ECO_SETUP_MARGIN)
set hold_goal  $::env(ECO_HOLD_MARGIN)

# ----------------------------------------------------------------------------
# Libraries and layout
# ----------------------------------------------------------------------------

# A macro with a view for each corner names it in ECO_MACRO_LIB_<corner>;
# otherwise every corner reads ADDITIONAL_LIBS
set libraries {}
set macro_libraries {}
foreach corner $corners {
  set macro_lib $::env(ADDITIONAL_LIBS)
  if {[info exists ::env(ECO_MACRO_LIB_$corner)]} {
    set macro_lib $::env(ECO_MACRO_LIB_$corner)
  }
  dict set libraries $corner [list $::env(ECO_LIB_DIR)/sky130_fd_sc_hd__$corner.lib {*}$macro_lib]
  read_liberty $::env(ECO_LIB_DIR)/sky130_fd_sc_hd__$corner.lib
  lappend macro_libraries {*}$macro_lib
}
foreach liberty [lsort -unique $macro_libraries] {
  read_liberty $liberty
}
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set_dont_use $::env(DONT_USE_CELLS)

# ----------------------------------------------------------------------------
# Sign-off parasitics
# ----------------------------------------------------------------------------

# Each file must hold exactly the routed nets of this layout, because the
# timer takes a net that a file lacks as one without wire. Names are
# compared without their escapes, which the database and SPEF place
# differently.
set routed {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    dict set routed [string map {\\ {}} [$net getName]] 1
  }
}
foreach corner $corners {
  set spef $::env(ECO_SPEF_DIR)/$corner.spef
  if {![file exists $spef]} {
    error "eco: no parasitics for corner $corner in $::env(ECO_SPEF_DIR)"
  }
  set channel [open $spef r]
  set text [read $channel]
  close $channel
  set names {}
  foreach {line index name} [regexp -all -inline -line {^\*(\d+) (\S+)$} $text] {
    dict set names *$index $name
  }
  set found 0
  set foreign 0
  foreach {line name} [regexp -all -inline -line {^\*D_NET (\S+) } $text] {
    if {[dict exists $names $name]} {
      set name [dict get $names $name]
    }
    set name [string map {\\ {}} $name]
    if {[dict exists $routed $name]} {
      incr found
    } else {
      incr foreign
    }
  }
  set lacking [expr {[dict size $routed] - $found}]
  puts "eco: $corner.spef holds $found of [dict size $routed] routed nets and $foreign others"
  if {$lacking > 0 || $foreign > 0} {
    error "eco: $corner.spef is not this layout's"
  }
}

set scene_corner {}
proc read_parasitics {scenes} {
  foreach scene $scenes {
    set corner [dict get $::scene_corner $scene]
    read_spef -corner $scene $::env(ECO_SPEF_DIR)/$corner.spef
  }
}

# ----------------------------------------------------------------------------
# Modes and scenes
# ----------------------------------------------------------------------------

# Each mode gets a scene at each corner, named MODE_CORNER, with that
# corner's parasitics read before its SDC, so that the port budgets
# count from the mean arrivals that sign-off sees. A warning that a name was
# not found, or that a command was left with nothing, means a lost
# constraint.
set ::clock_tree_built 1
set lost 0
foreach mode $modes {
  set_mode $mode
  set scenes {}
  foreach corner $corners {
    set scene ${mode}_[lindex [split $corner _] 0]
    define_scene $scene -mode $mode -liberty [dict get $libraries $corner]
    dict set scene_corner $scene $corner
    lappend scenes $scene
  }
  read_parasitics $scenes
  sta::redirect_string_begin
  read_sdc -mode $mode $::env(ECO_SDC_DIR)/$mode.sdc
  set text [sta::redirect_string_end]
  puts -nonewline $text
  foreach line [split $text "\n"] {
    if {[regexp {not found|does nothing|matches nothing} $line]} {
      puts "eco: $mode.sdc lost a constraint: $line"
      incr lost
    }
  }
}
set_mode [lindex $modes 0]
source $::env(PLATFORM_DIR)/setRC.tcl
if {$lost > 0} {
  error "eco: $lost constraints match nothing"
}

# ----------------------------------------------------------------------------
# Slack by scene
# ----------------------------------------------------------------------------

# Parasitics of each line: signoff, the sign-off's SPEF; estimate and
# rerouted, the flow's placement estimate before the repair and after the
# reroute; repaired and final, the SPEF with the estimate on the nets that
# the ECO changed, after the repair and after the reroute
set report [open $::env(REPORTS_DIR)/eco_slack.rpt w]

proc report_slack {parasitics} {
  set misses 0
  foreach scene [get_scenes *] {
    set setup [worst_slack -max -scene $scene]
    set hold  [worst_slack -min -scene $scene]
    if {abs($setup) > 1e6 || abs($hold) > 1e6} {
      error "eco: scene [get_name $scene] times no path"
    }
    set line [format "%-10s %-12s setup %7.3f ns  hold %7.3f ns" $parasitics [get_name $scene] $setup $hold]
    puts "eco: $line"
    puts $::report $line
    if {$setup < 0 || $hold < 0} {
      incr misses
    }
  }
  flush $::report
  return $misses
}

report_slack signoff

estimate_parasitics -placement
report_slack estimate

read_parasitics [dict keys $scene_corner]

# ----------------------------------------------------------------------------
# Cells and nets before the repair
# ----------------------------------------------------------------------------

# Filler cells and metal fill are taken out and put back after the reroute
remove_fillers
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
}

proc cell_state {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

proc net_state {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [cell_state [$iterm getInst]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}
set nets_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [net_state $net]
  }
}

# ----------------------------------------------------------------------------
# hclk tree
# ----------------------------------------------------------------------------

# The incremental route starts ahead of every change, so that the router
# follows the swapped cells too
source [file join [file dirname [info script]] route.tcl]
global_route -start_incremental

source [file join [file dirname [info script]] eco_hclk.tcl]

# Gated branches of a grade that asks for it are balanced here, after the
# snapshot and inside the incremental route, so that their cells are
# legalized and their nets rerouted with the rest
if {[info exists ::env(ECO_GATE_BALANCE)]} {
  source [file join [file dirname [info script]] eco_gates.tcl]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# A level that asks for it first repairs slew and load with the sign-off's
# parasitics, for drivers that stayed small on nets that routed long
if {[info exists ::env(ECO_REPAIR_DESIGN)]} {

  # A net that a mode's case analysis holds constant carries no slew in the
  # timer, so the repair passes it by, but sign-off judges its slew. Where
  # ECO_REPAIR_HELD names a mode, a port and its value, the port is set free
  # in that mode for the repair and held again after it.
  if {[info exists ::env(ECO_REPAIR_HELD)]} {
    lassign $::env(ECO_REPAIR_HELD) held_mode held_port held_value
    set_mode $held_mode
    unset_case_analysis [get_ports $held_port]
  }

  repair_design -verbose

  if {[info exists ::env(ECO_REPAIR_HELD)]} {
    set_mode $held_mode
    set_case_analysis $held_value [get_ports $held_port]
  }
}

# Setup and hold are repaired in every scene of every mode at once
repair_timing -setup_margin $setup_goal -hold_margin $hold_goal {*}$::env(ECO_REPAIR_ARGS) -verbose

# Endpoints that the repair leaves under the hold margin get a delay cell
# ahead of the pin, which is taken out again where it costs setup.
proc hold_misses {} {
  set pins {}
  foreach scene [get_scenes *] {
    foreach end [find_timing_paths -path_delay min -scenes $scene -slack_max $::hold_goal \
                   -group_path_count 10000 -endpoint_path_count 1] {
      dict set pins [get_full_name [get_property $end endpoint]] 1
    }
  }
  return [dict keys $pins]
}

proc setup_slack {pin} {
  set worst 1e30
  foreach scene [get_scenes *] {
    foreach end [find_timing_paths -path_delay max -scenes $scene -to $pin] {
      set worst [expr {min($worst, [get_property $end slack])}]
    }
  }
  return $worst
}

set delay_cells 0
set refused {}
for {set round 1} {$round <= 3} {incr round} {
  set misses {}
  foreach name [hold_misses] {
    if {$name ni $refused} {
      lappend misses $name
    }
  }
  if {[llength $misses] == 0} break
  puts "eco: round $round, [llength $misses] endpoints under the hold margin"
  foreach name $misses {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin  [get_ports $name]
      set box  [[$block findBTerm $name] getBBox]
    } else {
      set box  [[[sta::sta_to_db_pin $pin] getInst] getBBox]
    }
    set location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
    set cell [insert_buffer -buffer_cell $::env(ECO_DELAY_CELL) -load_pins $pin -location $location \
                -buffer_name eco_hold -net_name eco_hold]
    if {[setup_slack $name] < $setup_goal} {
      remove_buffers $cell
      lappend refused $name
      puts "eco: no setup room for a delay cell at $name"
    } else {
      incr delay_cells
    }
  }
}
puts "eco: $delay_cells delay cells inserted"
if {[report_slack repaired] > 0} {
  error "eco: setup or hold misses after the repair"
}

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

# Unchanged cells are locked, so that only new and resized cells move
proc legalize {} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {[dict exists $::cells_before $name] && [dict get $::cells_before $name] eq [cell_state $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

legalize

# ----------------------------------------------------------------------------
# Reroute
# ----------------------------------------------------------------------------

# Nets whose pins changed or moved since the snapshot, by name
proc changed_nets {} {
  set names {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $::nets_before $name] || [dict get $::nets_before $name] ne [net_state $net]} {
      lappend names $name
    }
  }
  return $names
}

# Their wires are removed and routed anew
proc clear_changed_nets {} {
  set names [changed_nets]
  foreach name $names {
    set wire [[$::block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return [llength $names]
}

puts "eco: [clear_changed_nets] nets to route"

set congestion $::env(REPORTS_DIR)/eco_congestion.rpt
file delete $congestion
global_route -end_incremental -congestion_report_file $congestion
if {[file exists $congestion]} {
  if {![info exists ::env(ECO_OVER_RESERVE)]} {
    error "eco: global routes overflow, see $congestion"
  }
  puts "eco: global routes over the reserved capacity, see $congestion; the detailed router decides"
}

set violations $::env(REPORTS_DIR)/eco_route_drc.rpt
detailed_route -output_drc $violations -droute_end_iter 64 -verbose 1

# Rerouted long nets can break antenna rules again
for {set round 1} {$round <= 3} {incr round} {
  if {[check_antennas] == 0} break
  repair_antennas -ratio_margin 30
  legalize
  detailed_route -output_drc $violations -droute_end_iter 64 -verbose 1
}
if {[check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log] > 0} {
  error "eco: antenna violations remain, see $::env(REPORTS_DIR)/eco_antennas.log"
}
if {[file size $violations] > 0} {
  error "eco: the router left violations, see $violations"
}

# ----------------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
check_placement -verbose
if {$::env(USE_FILL)} {
  density_fill -rules $::env(FILL_CONFIG)
}
global_connect

# ----------------------------------------------------------------------------
# Slack after the repair
# ----------------------------------------------------------------------------

# The sign-off parasitics no longer describe the changed nets. The flow's
# placement estimate of every net is printed, but it reads hold between
# the hclk and core trees up to 0.13 ns away from extraction, so the check
# takes the estimate on the changed nets and the sign-off SPEF, less those
# nets, on the rest.
puts "eco: slack after the reroute by the flow's estimate, because the sign-off SPEF no longer matches the changed nets"
estimate_parasitics -placement
report_slack rerouted

proc write_unchanged_spef {corner changed} {
  set channel [open $::env(ECO_SPEF_DIR)/$corner.spef r]
  set text [read $channel]
  close $channel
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
  set path $::env(OBJECTS_DIR)/eco_unchanged_$corner.spef
  set channel [open $path w]
  puts -nonewline $channel [join $kept "\n"]
  close $channel
  return $path
}

set changed {}
foreach name [changed_nets] {
  dict set changed [string map {\\ {}} $name] 1
}
foreach corner $corners {
  set spef [write_unchanged_spef $corner $changed]
  dict for {scene scene_of} $scene_corner {
    if {$scene_of eq $corner} {
      read_spef -corner $scene $spef
    }
  }
}
puts "eco: [dict size $changed] changed nets by estimate, the rest by the sign-off SPEF"
set misses [report_slack final]
close $report
if {$misses > 0} {
  error "eco: $misses scenes miss setup or hold after the reroute"
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
