# ============================================================================
# switched.tcl
# Functional ECO for STATUS.SWITCHED
# ============================================================================

set corners $::env(SWITCHED_CORNERS)
set modes   $::env(SWITCHED_MODES)
set margin  $::env(SWITCHED_MARGIN)

# metal: spare cells only; base: new cells in free sites beside the taps
set style   $::env(SWITCHED_STYLE)
if {$style ni {metal base}} {
  error "switched: SWITCHED_STYLE must be metal or base"
}

# ----------------------------------------------------------------------------
# Libraries and layout
# ----------------------------------------------------------------------------

set libraries {}
foreach corner $corners {
  dict set libraries $corner [list $::env(SWITCHED_LIB_DIR)/sky130_fd_sc_hd__$corner.lib {*}$::env(ADDITIONAL_LIBS)]
  read_liberty $::env(SWITCHED_LIB_DIR)/sky130_fd_sc_hd__$corner.lib
}
foreach liberty $::env(ADDITIONAL_LIBS) {
  read_liberty $liberty
}
read_db $::env(SWITCHED_INPUT)
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc fail {message} {
  error "switched: $message"
}

proc net_of {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    fail "no net $name"
  }
  return $net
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

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getNet] getName]
    }
  }
  return [lsort $nets]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Nets driven from NET through a cell whose type matches PATTERN
proc loads_through {net pattern} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp $pattern [cell_type $inst]] && [output_net $inst] ne "NULL"} {
      lappend found [output_net $inst]
    }
  }
  return $found
}

proc only {list what} {
  if {[llength $list] != 1} {
    fail "found [llength $list] nets for $what, expected one"
  }
  return [lindex $list 0]
}

proc distance {a b} {
  expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}
}

proc center {iterm} {
  set box [[$iterm getInst] getBBox]
  list [$box xCenter] [$box yCenter]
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
# Taps in the released logic
# ----------------------------------------------------------------------------

# Found from register and port names, which synthesis keeps, and checked by
# the function of the gates between them
set tap(mode_act) [net_of u_ahb.u_status_sync.sync_q\[0\]]
set tap(mode)     [net_of u_ahb.ctrl_mode]
set tap(mode_n)   [only [loads_through $tap(mode) {^inv_}] "inverted CTRL.MODE"]

set bterm [$block findBTerm hwdata\[10\]]
set tap(hwdata10) [only [loads_through [$bterm getNet] {buf_}] "the hwdata\[10\] input buffer"]

set bterm [$block findBTerm hrdata\[10\]]
set output_buffer [[driver_of [$bterm getNet]] getInst]
if {![regexp {^buf_} [cell_type $output_buffer]]} {
  fail "hrdata\[10\] is driven by [cell_type $output_buffer], not a buffer"
}
set tap(read10) [[$output_buffer findITerm A] getNet]

# STATUS selected for reading: data_sel = 2 (RegStatus)
set select {}
foreach bit {0 1 2} {
  set select_bit($bit) [net_of u_ahb.data_sel\[$bit\]]
}
set select_n0 [only [loads_through $select_bit(0) {^inv_}] "inverted data_sel\[0\]"]
set select_n2 [only [loads_through $select_bit(2) {^inv_}] "inverted data_sel\[2\]"]
set wanted [lsort [list [$select_bit(1) getName] [$select_n0 getName] [$select_n2 getName]]]
set found {}
foreach net [loads_through $select_bit(1) {^and3_}] {
  if {[input_nets [[driver_of $net] getInst]] eq $wanted} {
    lappend found $net
  }
}
set tap(status_read) [only $found "the STATUS read select"]

# STATUS written: NAND of the read select and the write strobe, which the
# OVERRUN clear also takes
set found {}
foreach net [loads_through $tap(status_read) {^nand2_}] {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^o21ai_} [cell_type $inst]] && [$iterm getMTerm] eq [[$inst getMaster] findMTerm A1]
        && [[[$inst findITerm B1] getNet] getName] eq "u_ahb.status_overrun"} {
      lappend found $net
    }
  }
}
set status_write_n [only [lsort -unique $found] "the STATUS write strobe"]

# The write strobe itself, the other input of that NAND. Its own output is
# too weak for a long branch.
set found {}
foreach iterm [[[driver_of $status_write_n] getInst] getITerms] {
  if {[$iterm isInputSignal] && [$iterm getNet] ne $tap(status_read)} {
    lappend found [$iterm getNet]
  }
}
set tap(write_now) [only $found "the register write strobe"]

foreach name [lsort [array names tap]] {
  puts [format "switched: tap %-15s %s" $name [$tap($name) getName]]
}

# The middle of the taps
set x 0
set y 0
foreach name {mode_act mode status_read read10} {
  lassign [center [driver_of $tap($name)]] px py
  incr x $px
  incr y $py
}
set anchor [list [expr {$x / 4}] [expr {$y / 4}]]

# ----------------------------------------------------------------------------
# Netlist change
# ----------------------------------------------------------------------------

# Only the pins that take a new net leave the tie net; the scan pins of
# the used flops stay tied low, which keeps them out of the chains.
proc wire {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "[$inst getName] has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    fail "net $name exists already"
  }
  odb::dbNet_create $::block $name
}

# The new flops join the nearest leaf of the tree that clocks the AHB
# registers, and the nearest branch of the hresetn tree
set leaf_nets {}
set reset_nets {}
set reference [$block findInst u_ahb.ctrl_mode\$_DFFE_PN0P_]
if {$reference eq "NULL"} {
  fail "no CTRL.MODE register"
}
set root [[driver_of [[$reference findITerm CLK] getNet]] getInst]
regexp {^clkbuf_leaf_\d+_(.*)$} [$root getName] -> tree
foreach net [$block getNets] {
  set driver [driver_of $net]
  if {$driver ne "NULL" && [regexp "^clkbuf_leaf_\\d+_$tree\$" [[$driver getInst] getName]]} {
    lappend leaf_nets $net
  }
}
set frontier [list [[$block findBTerm hresetn] getNet]]
while {[llength $frontier] > 0} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  lappend reset_nets $net
  foreach next [loads_through $net {^(buf|clkbuf)_}] {
    if {$next ni $reset_nets && $next ni $frontier} {
      lappend frontier $next
    }
  }
}
set reset_nets [lmap net $reset_nets {
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "RESET_B"} {
      incr sinks
    }
  }
  if {$sinks == 0} continue
  set net
}]
puts "switched: [llength $leaf_nets] leaves of the AHB clock tree, [llength $reset_nets] hresetn nets at resets"

proc nearest_net {inst nets pin_name} {
  set here [center [$inst findITerm $pin_name]]
  set best ""
  set best_distance 1e30
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set gap [distance $here [center $iterm]]
      if {$gap < $best_distance} {
        set best $net
        set best_distance $gap
      }
    }
  }
  return $best
}

proc clock_and_reset {inst} {
  wire $inst CLK [nearest_net $inst $::leaf_nets CLK]
  if {[$inst findITerm RESET_B] ne "NULL"} {
    wire $inst RESET_B [nearest_net $inst $::reset_nets RESET_B]
  }
}

if {$style eq "metal"} {
# ----------------------------------------------------------------------------
# Spare clusters
# ----------------------------------------------------------------------------

# A spare is free while every input sits on its cluster's tie net and its
# output is open
proc tie_net {cluster} {
  [[$::block findInst spare_${cluster}_tie] findITerm LO] getNet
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

proc cluster_center {cluster} {
  set box [[$::block findInst spare_${cluster}_tie] getBBox]
  list [$box xCenter] [$box yCenter]
}

# Clusters by distance from POINT
proc nearest_clusters {point skip} {
  set ranked {}
  dict for {cluster cells} $::clusters {
    if {$cluster in $skip || ![dict exists $cells sdffr]} continue
    lappend ranked [list $cluster [distance $point [cluster_center $cluster]]]
  }
  lmap entry [lsort -real -index 1 $ranked] {lindex $entry 0}
}

# The flag sits in the cluster nearest the AHB taps and the read and clear
# logic in the next. The arm counter, which meets the rest in one net, takes
# the cluster nearest the flag and the one nearest to that.
set flag_cluster [lindex [nearest_clusters $anchor {}] 0]
set read_cluster [lindex [nearest_clusters $anchor [list $flag_cluster]] 0]
set taken [list $flag_cluster $read_cluster]
set low_cluster  [lindex [nearest_clusters [cluster_center $flag_cluster] $taken] 0]
lappend taken $low_cluster
set high_cluster [lindex [nearest_clusters [cluster_center $low_cluster] $taken] 0]
puts "switched: flag in cluster $flag_cluster, read and clear in $read_cluster, arm counter in $low_cluster and $high_cluster"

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
  [$::block findInst spare_${cluster}_tie] setDoNotTouch 0
  lappend ::used [list $inst $cluster]
  return $inst
}

# ----------------------------------------------------------------------------
# Spare connections
# ----------------------------------------------------------------------------

set used {}
source [file join [file dirname [info script]] switched_netlist.tcl]

set new_flops [lmap entry $used {
  set inst [lindex $entry 0]
  if {![regexp {sdff} [$inst getName]]} continue
  set inst
}]
foreach entry $used {
  lassign $entry inst cluster
  $inst setDoNotTouch 1
  [tie_net $cluster] setDoNotTouch 1
  [$block findInst spare_${cluster}_tie] setDoNotTouch 1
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
# Spares
# ----------------------------------------------------------------------------

set channel [open $::env(REPORTS_DIR)/switched_spares.rpt w]
puts $channel [format "%-24s %-8s %10s %10s" instance cluster x_um y_um]
foreach entry [lsort -index 0 $used] {
  lassign $entry inst cluster
  lassign [$inst getLocation] x y
  puts $channel [format "%-24s %-8s %10.3f %10.3f" [$inst getName] $cluster \
                   [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
set left {}
dict for {cluster cells} $clusters {
  foreach {kind inst} $cells {
    dict incr left $kind
  }
}
puts $channel ""
puts $channel "used [llength $used]"
dict for {kind count} $left {
  puts $channel [format "left %-6s %4d" $kind $count]
}
close $channel
puts "switched: [llength $used] spares used, see $::env(REPORTS_DIR)/switched_spares.rpt"
} else {
# ----------------------------------------------------------------------------
# New cells
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] switched_cells.tcl]

# No released cell but fill may move, change or go
set removed 0
foreach name [dict keys $cells_before] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    if {![regexp {^FILLER_} $name]} {
      fail "cell $name was removed"
    }
    incr removed
  } elseif {[dict get $cells_before $name] ne [cell_state $inst]} {
    fail "cell $name was moved or resized"
  }
}
puts "switched: [llength $added] cells added, $removed fill cells removed"
set new_flops [lmap name {flag_reg history_reg arm_low_reg arm_high_reg} {set cell($name)}]
}

# ----------------------------------------------------------------------------
# Reroute
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] route.tcl]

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

# Fill on the signal layers is redrawn after the route; met5 keeps its own
set refill 0
foreach fill [$block getFills] {
  if {[[$fill getTechLayer] getName] in {met1 met2 met3 met4}} {
    odb::dbFill_destroy $fill
    incr refill
  }
}
puts "switched: $refill fill shapes taken off met1 to met4"

set changed [changed_nets]
foreach name $changed {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "switched: [llength $changed] nets to route: [join $changed { }]"

set congestion $::env(REPORTS_DIR)/switched_congestion.rpt
file delete $congestion
global_route -start_incremental
global_route -end_incremental -congestion_report_file $congestion
if {[file exists $congestion]} {
  fail "global routes overflow, see $congestion"
}

set violations $::env(REPORTS_DIR)/switched_route_drc.rpt
detailed_route -output_drc $violations -droute_end_iter 64 -verbose 1
if {[file size $violations] > 0} {
  fail "the router left violations, see $violations"
}

# No diode is added, so a violation stops the stage
set antennas $::env(REPORTS_DIR)/switched_antennas.log
if {[check_antennas -report_file $antennas] > 0} {
  fail "antenna violations, see $antennas"
}

density_fill -rules $::env(SWITCHED_FILL_CONFIG)
global_connect

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

# Every mode at each corner, with the sign-off's parasitics of the released
# layout on unchanged nets and this layout's extraction on the changed ones,
# from the kit's RC rules of the corner
set ::clock_tree_built 1
set changed_nets [lmap name $changed {$block findNet $name}]
foreach {corner rules} $::env(SWITCHED_RC_RULES) {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  write_spef -nets $changed_nets $::env(OBJECTS_DIR)/switched_changed_$corner.spef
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
  read_sdc -mode $mode $::env(SWITCHED_SDC_DIR)/$mode.sdc
}

set plain_changed [lmap name $changed {string map {\\ {}} $name}]
foreach corner $corners {
  lassign [spef_read $::env(OBJECTS_DIR)/switched_changed_$corner.spef] changed_header changed_names changed_blocks
  foreach name $changed {
    if {![dict exists $changed_blocks [string map {\\ {}} $name]] && [[$block findNet $name] getWire] ne "NULL"} {
      fail "no extraction of the changed net $name at $corner"
    }
  }
  lassign [spef_read $::env(SWITCHED_SPEF_DIR)/$corner.spef] header names blocks
  set merged [list [string trimright $header "\n"]]
  dict for {name text} $blocks {
    if {$name ni $plain_changed} {
      lappend merged [string trimright $text "\n"]
    }
  }
  dict for {name text} $changed_blocks {
    lappend merged [string trimright [spef_unmapped $text $changed_names] "\n"]
  }
  set path $::env(OBJECTS_DIR)/switched_$corner.spef
  set channel [open $path w]
  puts $channel [join $merged "\n\n"]
  close $channel
  dict for {scene scene_of} $scene_corner {
    if {$scene_of eq $corner} {
      read_spef -corner $scene $path
    }
  }
}

# Slew and load limits on every pin of the changed nets. The SRAM address
# and mask pins carry a 0.04 ns limit that no cell meets, and none of them
# is on these nets.
set limits $::env(REPORTS_DIR)/switched_limits.rpt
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
puts "switched: $over slew or load violations on the changed nets, see $limits"

set report [open $::env(REPORTS_DIR)/switched_slack.rpt w]
set misses 0
foreach scene [get_scenes *] {
  set setup [worst_slack -max -scene $scene]
  set hold  [worst_slack -min -scene $scene]
  set line [format "%-14s setup %7.3f ns  hold %7.3f ns" [get_name $scene] $setup $hold]
  puts "switched: $line"
  puts $report $line
  if {$setup < $margin || $hold < $margin} {
    incr misses
  }
}
foreach inst $new_flops {
  foreach scene [get_scenes *] {
    foreach kind {max min} {
      set path [find_timing_paths -path_delay $kind -scenes $scene -to [get_pins [$inst getName]/D]]
      puts $report [format "%-24s %-14s %s %7.3f ns" [$inst getName]/D [get_name $scene] $kind [get_property $path slack]]
    }
  }
}
close $report
if {$over > 0} {
  fail "$over slew or load violations on the changed nets, see $limits"
}
if {$misses > 0} {
  fail "$misses scenes miss the margin of $margin ns, see $::env(REPORTS_DIR)/switched_slack.rpt"
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
