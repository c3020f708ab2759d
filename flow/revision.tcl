# ============================================================================
# revision.tcl
# Metal-only ECO for the REVISION register
# ============================================================================

set corners $::env(REVISION_CORNERS)
set modes   $::env(REVISION_MODES)
set margin  $::env(REVISION_MARGIN)

# Longest estimated branch (um) that a small spare gate may drive, and a
# cluster's strong buffer
set reach_small  $::env(REVISION_REACH_SMALL)
set reach_strong $::env(REVISION_REACH_STRONG)

# ----------------------------------------------------------------------------
# Libraries and layout
# ----------------------------------------------------------------------------

set libraries {}
foreach corner $corners {
  set macro_lib $::env(REVISION_MACRO_LIB_$corner)
  dict set libraries $corner [list $::env(REVISION_LIB_DIR)/sky130_fd_sc_hd__$corner.lib $macro_lib]
  read_liberty $::env(REVISION_LIB_DIR)/sky130_fd_sc_hd__$corner.lib
  read_liberty $macro_lib
}
read_db $::env(REVISION_INPUT)
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# Taps of the released logic, found by function from its netlist
source $::env(REVISION_TAPS)

proc fail {message} {
  error "revision: $message"
}

proc net_of {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    fail "no net $name"
  }
  return $net
}

proc inst_of {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    fail "no instance $name"
  }
  return $inst
}

proc cell_type {inst} {
  regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] {} type
  return $type
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc pin_point {iterm} {
  set box [$iterm getBBox]
  list [expr {double([$box xCenter]) / $::dbu}] [expr {double([$box yCenter]) / $::dbu}]
}

proc gap {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# ----------------------------------------------------------------------------
# Snapshot
# ----------------------------------------------------------------------------

proc cell_state {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]
}

proc net_state {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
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
# Taps
# ----------------------------------------------------------------------------

foreach name [lsort [array names tap]] {
  if {[string match port* $name]} {
    set inst [inst_of $tap($name)]
    if {![regexp {^buf_} [cell_type $inst]]} {
      fail "$tap($name) is a [cell_type $inst], not an output buffer"
    }
    puts [format "revision: tap %-9s %-26s %s" $name $tap($name) [cell_type $inst]]
  } else {
    set net [net_of $tap($name)]
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      fail "tap $name ($tap($name)) has no driver"
    }
    puts [format "revision: tap %-9s %-26s %s" $name $tap($name) \
            "[[$driver getInst] getName] [cell_type [$driver getInst]], [llength [$net getITerms]] pins"]
  }
}

# The select's reset is the nearest branch of the hresetn buffer tree that
# reaches reset pins
set reset_nets {}
set frontier [list [[$block findBTerm hresetn] getNet]]
while {[llength $frontier] > 0} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "RESET_B"} {
      incr sinks
    } elseif {[regexp {^(buf|clkbuf)_} [cell_type $inst]]} {
      set next [output_net $inst]
      if {$next ne "NULL" && $next ni $reset_nets && $next ni $frontier} {
        lappend frontier $next
      }
    }
  }
  if {$sinks > 0} {
    lappend reset_nets $net
  }
}
puts "revision: [llength $reset_nets] hresetn nets at reset pins"

proc nearest_reset {inst} {
  set here [pin_point [$inst findITerm RESET_B]]
  set best ""
  set best_gap 1e30
  foreach net $::reset_nets {
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] ne "RESET_B"} continue
      set distance [gap $here [pin_point $iterm]]
      if {$distance < $best_gap} {
        set best $net
        set best_gap $distance
      }
    }
  }
  if {$best eq ""} {
    fail "no hresetn net for [$inst getName]"
  }
  return $best
}

# ----------------------------------------------------------------------------
# Spare clusters
# ----------------------------------------------------------------------------

# A spare is free while every input sits on its cluster's tie net and its
# output is open
proc tie_cell {cluster} {
  inst_of spare_${cluster}_tie
}

proc tie_net {cluster} {
  [[tie_cell $cluster] findITerm LO] getNet
}

set clusters {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_(\w+)_(\d+)$} [$inst getName] -> cluster kind index]} continue
  set tie [tie_net $cluster]
  set free [expr {[output_net $inst] eq "NULL"}]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne $tie} {
      set free 0
    }
  }
  if {$free} {
    dict lappend clusters $cluster $kind $inst
  }
}

proc cluster_point {cluster} {
  set box [[tie_cell $cluster] getBBox]
  list [expr {double([$box xCenter]) / $::dbu}] [expr {double([$box yCenter]) / $::dbu}]
}

proc centroid {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

# The cluster nearest POINT that still holds every kind in KINDS
proc nearest_cluster {point kinds skip} {
  set best ""
  set best_gap 1e30
  dict for {cluster cells} $::clusters {
    if {$cluster in $skip} continue
    set ok 1
    foreach kind $kinds {
      if {[llength [lsearch -all -exact $cells $kind]] < [llength [lsearch -all -exact $kinds $kind]]} {
        set ok 0
      }
    }
    if {!$ok} continue
    set distance [gap $point [cluster_point $cluster]]
    if {$distance < $best_gap} {
      set best $cluster
      set best_gap $distance
    }
  }
  if {$best eq ""} {
    fail "no cluster holds $kinds"
  }
  return $best
}

proc driver_point {name} {
  pin_point [driver_of [net_of $name]]
}

# Takes a free cell of KIND from CLUSTER
proc take {cluster kind} {
  set cells [dict get $::clusters $cluster]
  set index [lsearch -exact $cells $kind]
  if {$index < 0} {
    fail "cluster $cluster has no free $kind"
  }
  set inst [lindex $cells [expr {$index + 1}]]
  dict set ::clusters $cluster [lreplace $cells $index [expr {$index + 1}]]

  # Spare gates and tie nets are dont_touch, which refuses any new connection
  $inst setDoNotTouch 0
  [tie_net $cluster] setDoNotTouch 0
  [tie_cell $cluster] setDoNotTouch 0
  lappend ::used [list $inst $cluster]
  return $inst
}

# ----------------------------------------------------------------------------
# Cluster choice
# ----------------------------------------------------------------------------

# Decode and select beside the address and bus terms, the hold term in the
# next cluster, and the three ORs beside the read mux and its output buffers
set decode_taps [lmap name {transfer page haddr2 haddr3 haddr4 haddr11} {driver_point $tap($name)}]
set decode_cluster [nearest_cluster [centroid $decode_taps] {nand2 nand2 nor2 nor2 inv mux2 sdffr buf} {}]
set hold_cluster [nearest_cluster [cluster_point $decode_cluster] {mux2} [list $decode_cluster]]

set read_points {}
foreach bit {0 8 10} {
  lappend read_points [driver_point $tap(read$bit)] [pin_point [[inst_of $tap(port$bit)] findITerm A]]
}
set read_cluster [nearest_cluster [centroid $read_points] {nor2 nor2 inv inv mux2} [list $decode_cluster $hold_cluster]]
puts "revision: decode and select in cluster $decode_cluster, hold term in $hold_cluster, read ORs in $read_cluster"

# ----------------------------------------------------------------------------
# Spare connections
# ----------------------------------------------------------------------------

set used {}
source [file join [file dirname [info script]] revision_netlist.tcl]

foreach entry $used {
  lassign $entry inst cluster
  $inst setDoNotTouch 1
  [tie_net $cluster] setDoNotTouch 1
  [tie_cell $cluster] setDoNotTouch 1
}

# ----------------------------------------------------------------------------
# Frozen cells
# ----------------------------------------------------------------------------

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [cell_state $inst]} {
    fail "cell $name was added, moved or resized"
  }
}
if {[llength [$block getInsts]] != [dict size $cells_before]} {
  fail "the cell count changed"
}

# ----------------------------------------------------------------------------
# Branch lengths
# ----------------------------------------------------------------------------

# Every net whose pins changed, with its driver and the longest new branch:
# the Manhattan distance from the driver of a new net to its farthest load,
# or from a new load of a released net to that net's nearest old pin. No
# diode can be added and no cell resized, so a long branch on a small driver
# stops the stage before routing.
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

set changed [changed_nets]
set branches [open $::env(REPORTS_DIR)/revision_branches.rpt w]
puts $branches [format "%-28s %-30s %-10s %5s %10s" net driver cell pins farthest_um]
set long 0
foreach name $changed {
  set net [net_of $name]
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 0} {
      fail "changed net $name has no driver"
    }
    continue
  }
  set before {}
  if {[dict exists $nets_before $name]} {
    set before [dict get $nets_before $name]
  }
  set old_points {}
  foreach iterm [$net getITerms] {
    set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    if {$pin in $before} {
      lappend old_points [pin_point $iterm]
    }
  }
  set pin [[$driver getInst] getName]/[[$driver getMTerm] getName]
  if {$pin ni $before} {
    set old_points [list [pin_point $driver]]
  }
  set farthest 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    if {$pin in $before} continue
    set branch 1e30
    foreach point $old_points {
      set branch [expr {min($branch, [gap $point [pin_point $iterm]])}]
    }
    set farthest [expr {max($farthest, $branch)}]
  }
  set type [cell_type [$driver getInst]]
  set limit [expr {[regexp {^spare_\d+_buf_} [[$driver getInst] getName]] ? $reach_strong : $reach_small}]
  puts $branches [format "%-28s %-30s %-10s %5d %10.1f" $name [[$driver getInst] getName] $type \
                    [llength [$net getITerms]] $farthest]
  if {$farthest > $limit} {
    incr long
  }
}
close $branches
if {$long > 0} {
  fail "$long branches beyond their reach, see $::env(REPORTS_DIR)/revision_branches.rpt"
}

# ----------------------------------------------------------------------------
# Spares used
# ----------------------------------------------------------------------------

set channel [open $::env(REPORTS_DIR)/revision_spares.rpt w]
puts $channel [format "%-24s %-8s %-10s %10s %10s" instance cluster cell x_um y_um]
foreach entry [lsort -index 0 $used] {
  lassign $entry inst cluster
  lassign [$inst getLocation] x y
  puts $channel [format "%-24s %-8s %-10s %10.3f %10.3f" [$inst getName] $cluster [cell_type $inst] \
                   [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
puts $channel ""
puts $channel "used [llength $used]"
dict for {cluster cells} $clusters {
  foreach {kind inst} $cells {
    dict incr left $kind
  }
}
dict for {kind count} $left {
  puts $channel [format "left %-6s %4d" $kind $count]
}
close $channel
puts "revision: [llength $used] spares used, see $::env(REPORTS_DIR)/revision_spares.rpt"

# ----------------------------------------------------------------------------
# Reroute
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] route_altmem.tcl]


# Fill on met1 to met4 is taken off around the reroute and drawn again;
# filler cells and the fill on met5 stay as released
set refill 0
foreach fill [$block getFills] {
  if {[[$fill getTechLayer] getName] in {met1 met2 met3 met4}} {
    odb::dbFill_destroy $fill
    incr refill
  }
}
puts "revision: $refill fill shapes taken off met1 to met4"

foreach name $changed {
  set wire [[net_of $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "revision: [llength $changed] nets to route: [join $changed { }]"

# The released routes beside the north pins already fill the reserved
# capacity of a few gcell edges (414 to 455 um, 1194 to 1208 um), where the
# global router reports edges over it with free tracks left. The detailed
# router's violation count below is the gate.
set congestion $::env(REPORTS_DIR)/revision_congestion.rpt
file delete $congestion
global_route -start_incremental
global_route -end_incremental -congestion_report_file $congestion
if {[file exists $congestion]} {
  set channel [open $congestion r]
  set edges [regexp -all {violation type} [read $channel]]
  close $channel
  puts "revision: $edges gcell edges over the reserved capacity, see $congestion"
}

set violations $::env(REPORTS_DIR)/revision_route_drc.rpt
detailed_route -output_drc $violations -droute_end_iter 64 -verbose 1
if {[file exists $violations] && [file size $violations] > 0} {
  fail "the router left violations, see $violations"
}

# No diode can be added, so a violation stops the stage
set antennas $::env(REPORTS_DIR)/revision_antennas.log
if {[check_antennas -report_file $antennas] > 0} {
  fail "antenna violations, see $antennas"
}

density_fill -rules $::env(REVISION_FILL_CONFIG)
global_connect

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

# Every mode at each corner, with the sign-off's parasitics of release 5.0
# on unchanged nets and this layout's extraction on the changed ones, from
# the kit's RC rules of the corner
set ::clock_tree_built 1
set changed_nets [lmap name $changed {net_of $name}]
foreach {corner rules} $::env(REVISION_RC_RULES) {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  write_spef -nets $changed_nets $::env(OBJECTS_DIR)/revision_changed_$corner.spef
}

# Splits a SPEF into its header, its name map and its nets by plain name
proc spef_read {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  set blocks [split [string map [list "\n*D_NET " "\x01*D_NET "] $text] "\x01"]
  set names {}
  foreach {line index name} [regexp -all -inline -line {^\*(\d+) (\S+)$} [lindex $blocks 0]] {
    dict set names *$index $name
  }
  set nets {}
  foreach block [lrange $blocks 1 end] {
    set name [lindex [split $block " "] 1]
    if {[dict exists $names $name]} {
      set name [dict get $names $name]
    }
    dict set nets [string map {\\ {}} $name] $block
  }
  list [lindex $blocks 0] $names $nets
}

# Writes every mapped name of BLOCK out in full
proc spef_unmapped {block names} {
  set text ""
  set last 0
  foreach span [regexp -all -inline -indices {\*\d+} $block] {
    lassign $span first end
    append text [string range $block $last [expr {$first - 1}]]
    set token [string range $block $first $end]
    if {![dict exists $names $token]} {
      fail "extracted SPEF names $token without a map"
    }
    append text [dict get $names $token]
    set last [expr {$end + 1}]
  }
  append text [string range $block $last end]
}

set scene_corner {}
foreach mode $modes {
  set_mode $mode
  foreach corner $corners {
    set scene ${mode}_[lindex [split $corner _] 0]
    define_scene $scene -mode $mode -liberty [dict get $libraries $corner]
    dict set scene_corner $scene $corner
  }
  read_sdc -mode $mode $::env(REVISION_SDC_DIR)/$mode.sdc
}

set plain_changed [lmap name $changed {string map {\\ {}} $name}]
foreach corner $corners {
  lassign [spef_read $::env(OBJECTS_DIR)/revision_changed_$corner.spef] changed_header changed_names changed_blocks
  foreach name $changed {
    if {![dict exists $changed_blocks [string map {\\ {}} $name]] && [[net_of $name] getWire] ne "NULL"} {
      fail "no extraction of the changed net $name at $corner"
    }
  }
  lassign [spef_read $::env(REVISION_SPEF_DIR)/$corner.spef] header names blocks
  set merged [list [string trimright $header "\n"]]
  dict for {name text} $blocks {
    if {$name ni $plain_changed} {
      lappend merged [string trimright $text "\n"]
    }
  }
  dict for {name text} $changed_blocks {
    lappend merged [string trimright [spef_unmapped $text $changed_names] "\n"]
  }
  set path $::env(OBJECTS_DIR)/revision_$corner.spef
  set channel [open $path w]
  puts $channel [join $merged "\n\n"]
  close $channel
  dict for {scene scene_of} $scene_corner {
    if {$scene_of eq $corner} {
      read_spef -corner $scene $path
    }
  }
}

# Slew and load limits on every pin of the changed nets
set limits $::env(REPORTS_DIR)/revision_limits.rpt
set channel [open $limits w]
set over 0
foreach scene [get_scenes *] {
  foreach name $changed {
    set net [get_nets -quiet $name]
    if {$net eq ""} {
      fail "the timer has no net $name"
    }
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -net $net -scenes $scene -max_count 100 -digits 3
    set text [sta::redirect_string_end]
    puts $channel "[get_name $scene] $name"
    puts $channel $text
    incr over [regexp -all {VIOLATED} $text]
  }
}
close $channel
puts "revision: $over slew or load violations on the changed nets, see $limits"

# Worst slack of each scene, and of the paths through the select
set report [open $::env(REPORTS_DIR)/revision_slack.rpt w]
set misses 0
foreach scene [get_scenes *] {
  set setup [worst_slack -max -scene $scene]
  set hold  [worst_slack -min -scene $scene]
  set line [format "%-14s setup %7.3f ns  hold %7.3f ns" [get_name $scene] $setup $hold]
  puts "revision: $line"
  puts $report $line
  if {$setup < 0.0 || $hold < 0.0} {
    incr misses
  }
}
set select_pin [get_pins [$select getName]/D]
foreach scene [get_scenes *] {
  foreach kind {max min} {
    foreach {what path} [list "to [$select getName]/D" [find_timing_paths -path_delay $kind -scenes $scene -to $select_pin] \
                              "from [$select getName]" [find_timing_paths -path_delay $kind -scenes $scene -from [get_pins [$select getName]/CLK]]] {
      if {$path eq ""} {
        fail "no $kind path $what in [get_name $scene]"
      }
      set slack [get_property $path slack]
      puts $report [format "%-40s %-14s %s %7.3f ns" $what [get_name $scene] $kind $slack]
      if {$slack < $margin} {
        incr misses
      }
    }
  }
}
close $report
if {$over > 0} {
  fail "$over slew or load violations on the changed nets, see $limits"
}
if {$misses > 0} {
  fail "$misses checks miss zero or the select's margin of $margin ns, see $::env(REPORTS_DIR)/revision_slack.rpt"
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
