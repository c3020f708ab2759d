# ============================================================================
# scan_stitch.tcl
# Six scan chains stitched by location
# ============================================================================

# The flow sources this inside a proc, and the procs below share these
global block dbu tree_roots

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]

set chain_count 6
set lockup_master [$db findMaster sky130_fd_sc_hd__dlxtn_1]
set buffer_master [$db findMaster sky130_fd_sc_hd__buf_2]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc center_of {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Instance names as the netlist writes them, without the database's escapes
proc display_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# The core tree starts at the clock mux's OR and the hclk tree at its own mux
set tree_roots {}
foreach inst [$block getInsts] {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match u_clkmux.* $name] && [string match *__or3_* $master]} {
    dict set tree_roots [[$inst findITerm X] getNet] core
  } elseif {[string match u_hclk_mux.* $name] && [string match *__mux2_* $master]} {
    dict set tree_roots [[$inst findITerm X] getNet] hclk
  }
}
if {[lsort [dict values $tree_roots]] ne {core hclk}} {
  error "scan_stitch: clock roots not found ([dict values $tree_roots])"
}

# Walk back from a clock pin through buffers, inverters and clock gates
proc tree_of {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[dict exists $::tree_roots $net]} {
      return [dict get $::tree_roots $net]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return "port [$net getName]"
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__s?dlclkp_} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {__(clk)?(buf|inv)_} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return "cell [$inst getName]"
    }
  }
  return "deep"
}

# ----------------------------------------------------------------------------
# Scan flops by tree
# ----------------------------------------------------------------------------

set flops {core {} hclk {}}
set foreign {}
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sky130_fd_sc_hd__e?df} $master]} {
    lappend plain [list [display_name $inst] $master]
  }
  if {![regexp {^sky130_fd_sc_hd__se?df} $master]} continue
  set clock [[$inst findITerm CLK] getNet]
  set tree  [tree_of $clock]
  if {![dict exists $flops $tree]} {
    lappend foreign "[$inst getName] ($tree)"
    continue
  }
  dict lappend flops $tree [list $inst {*}[center_of $inst]]
}

# A scan flop on any other clock belongs to the swap's kept list
if {[llength $foreign] > 0} {
  error "scan_stitch: [llength $foreign] scan flops on neither tree, such as [lindex $foreign 0]"
}

set core_flops [dict get $flops core]
set hclk_flops [dict get $flops hclk]
set total [expr {[llength $core_flops] + [llength $hclk_flops]}]

# ----------------------------------------------------------------------------
# Bands
# ----------------------------------------------------------------------------

# Six bands of equal count, chain 0 in the south, so that every chain runs
# along the die. The hclk flops form one segment at the head of the northern
# or the southern chain, whichever is nearer, so that one lockup latch serves.
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend lengths [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
}

set core_flops [lsort -real -index 2 $core_flops]
set middle_y   [lindex $core_flops [expr {[llength $core_flops] / 2}] 2]
set hclk_y     [expr {[tcl::mathop::+ 0.0 {*}[lmap flop $hclk_flops {lindex $flop 2}]] / max(1, [llength $hclk_flops])}]
set hclk_chain [expr {$hclk_y > $middle_y ? $chain_count - 1 : 0}]
if {[llength $hclk_flops] > [lindex $lengths $hclk_chain]} {
  error "scan_stitch: [llength $hclk_flops] hclk flops do not fit one chain"
}

set start 0
set segments {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set count [lindex $lengths $chain]
  set chain_segments {}
  if {$chain == $hclk_chain && [llength $hclk_flops] > 0} {
    lappend chain_segments $hclk_flops
    set count [expr {$count - [llength $hclk_flops]}]
  }
  lappend chain_segments [lrange $core_flops $start [expr {$start + $count - 1}]]
  incr start $count
  lappend segments $chain_segments
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------

proc wire_length {from flops} {
  set length 0.0
  foreach flop $flops {
    set here   [lrange $flop 1 2]
    set length [expr {$length + [distance $from $here]}]
    set from   $here
  }
  return $length
}

# Nearest neighbour from the previous point, then 2-opt until no exchange
# shortens the chain. The end is held at the scan_out pin for a chain's last
# segment.
proc short_order {from flops to} {
  set order {}
  set here  $from
  while {[llength $flops] > 0} {
    set best 0
    set best_distance inf
    set index 0
    foreach flop $flops {
      set gap [expr {abs([lindex $flop 1] - [lindex $here 0]) + abs([lindex $flop 2] - [lindex $here 1])}]
      if {$gap < $best_distance} {
        set best $index
        set best_distance $gap
      }
      incr index
    }
    set flop  [lindex $flops $best]
    set flops [lreplace $flops $best $best]
    set here  [lrange $flop 1 2]
    lappend order $flop
  }

  set points [list [list {} {*}$from] {*}$order]
  if {$to ne ""} {
    lappend points [list {} {*}$to]
  }
  set last [expr {[llength $points] - 1}]
  for {set pass 0} {$pass < 20} {incr pass} {
    set changed 0
    for {set i 0} {$i < $last - 2} {incr i} {
      lassign [lindex $points $i] - ax ay
      lassign [lindex $points [expr {$i + 1}]] - bx by
      set ab [expr {abs($ax - $bx) + abs($ay - $by)}]
      for {set j [expr {$i + 2}]} {$j < $last} {incr j} {
        lassign [lindex $points $j] - cx cy
        lassign [lindex $points [expr {$j + 1}]] - dx dy
        set gain [expr {$ab + abs($cx - $dx) + abs($cy - $dy)
                        - abs($ax - $cx) - abs($ay - $cy) - abs($bx - $dx) - abs($by - $dy)}]
        if {$gain > 1e-6} {
          set points [lreplace $points [expr {$i + 1}] $j {*}[lreverse [lrange $points [expr {$i + 1}] $j]]]
          lassign [lindex $points [expr {$i + 1}]] - bx by
          set ab [expr {abs($ax - $bx) + abs($ay - $by)}]
          set changed 1
        }
      }
    }
    if {!$changed} break
  }
  return [lrange $points 1 [expr {$to eq "" ? "end" : "end-1"}]]
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

proc place_near {inst point} {
  $inst setLocation [expr {round([lindex $point 0] * $::dbu)}] [expr {round([lindex $point 1] * $::dbu)}]
  $inst setPlacementStatus PLACED
}

# Port buffers sit on the core edge in front of their pins
proc port_point {term} {
  lassign [center_of $term] x y
  set core [$::block getCoreArea]
  set x [expr {min(max($x, [$core xMin] / double($::dbu)), [$core xMax] / double($::dbu) - 5.0)}]
  set y [expr {min(max($y, [$core yMin] / double($::dbu)), [$core yMax] / double($::dbu) - 5.0)}]
  return [list $x $y]
}

set chain_rows  {}
set lockup_rows {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set in_term  [$block findBTerm "scan_in\[$chain\]"]
  set out_term [$block findBTerm "scan_out\[$chain\]"]
  if {$in_term eq "NULL" || $out_term eq "NULL"} {
    error "scan_stitch: ports of chain $chain missing"
  }

  set in_net [$in_term getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_term connect $in_net
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  set net    [odb::dbNet_create $block "scan_in_${chain}_buffered"]
  [$buffer findITerm A] connect $in_net
  [$buffer findITerm X] connect $net
  place_near $buffer [port_point $in_term]

  set from  [port_point $in_term]
  set order {}
  set chain_segments [lindex $segments $chain]
  set last_segment   [expr {[llength $chain_segments] - 1}]
  for {set index 0} {$index <= $last_segment} {incr index} {
    set to   [expr {$index == $last_segment ? [port_point $out_term] : ""}]
    set part [short_order $from [lindex $chain_segments $index] $to]
    set from [lrange [lindex $part end] 1 2]
    lappend order {*}$part
  }

  set previous_tree ""
  set hclk_count 0
  set lockups {}
  foreach flop $order {
    set inst  [lindex $flop 0]
    set clock [[$inst findITerm CLK] getNet]
    set tree  [tree_of $clock]
    if {$tree eq "hclk"} {
      incr hclk_count
    }

    # A lockup latch on the launching clock holds the bit for half a period,
    # because the two trees reach scan_clk with different insertion delays
    if {$previous_tree ne "" && $tree ne $previous_tree} {
      set name   "scan_lockup_${chain}_[llength $lockups]"
      set lockup [odb::dbInst_create $block $lockup_master $name]
      [$lockup findITerm D] connect $net
      [$lockup findITerm GATE_N] connect $previous_clock
      set net [odb::dbNet_create $block "${name}_q"]
      [$lockup findITerm Q] connect $net
      place_near $lockup $previous_point
      lappend lockups $name
      lappend lockup_rows [list $name $chain $previous_tree $tree $previous_name [display_name $inst]]
    }

    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $net

    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
      [$inst findITerm Q] connect $net
    }
    set previous_tree  $tree
    set previous_clock $clock
    set previous_name  [display_name $inst]
    set previous_point [lrange $flop 1 2]
  }

  # The RTL ties scan_out low: its tie cell goes, and a buffer drives the pin
  set out_net [$out_term getNet]
  if {$out_net eq "NULL"} {
    set out_net [odb::dbNet_create $block "scan_out\[$chain\]"]
    $out_term connect $out_net
  }
  foreach iterm [$out_net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set tie [$iterm getInst]
    $iterm disconnect
    set used 0
    foreach other [$tie getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        set used 1
      }
    }
    if {!$used && [string match *__conb_* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $out_net
  place_near $buffer [port_point $out_term]

  set wire [expr {[wire_length [port_point $in_term] $order] + [distance $from [port_point $out_term]]}]
  lappend chain_rows [list $chain [llength $order] $hclk_count [llength $lockups] $wire \
                        [display_name [lindex $order 0 0]] [display_name [lindex $order end 0]]]
}

# ----------------------------------------------------------------------------
# Chain report
# ----------------------------------------------------------------------------

set lengths [lmap row $chain_rows {lindex $row 1}]
set spread  [expr {100.0 * ([tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]) / [tcl::mathfunc::min {*}$lengths]}]

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report "Scan chains of antigua_rsmp, written by flow/scan_stitch.tcl after global placement"
puts $report ""
puts $report [format "%-28s %6d" "scan flops" $total]
puts $report [format "%-28s %6d" "on the hclk tree" [llength $hclk_flops]]
puts $report [format "%-28s %6d" "lockup latches" [llength $lockup_rows]]
puts $report [format "%-28s %6d" "flops outside the chains" [llength $plain]]
puts $report [format "%-28s %6.1f %%" "length spread" $spread]
puts $report ""
puts $report [string repeat = 78]
puts $report "Chains"
puts $report [string repeat = 78]
puts $report [format "%-5s %6s %5s %7s %8s  %-60s %s" chain length hclk lockups "wire um" "first flop" "last flop"]
foreach row $chain_rows {
  puts $report [format "%-5d %6d %5d %7d %8.0f  %-60s %s" {*}$row]
}
puts $report ""
puts $report [string repeat = 78]
puts $report "Lockup latches"
puts $report [string repeat = 78]
puts $report [format "%-18s %5s %-5s %-5s %-40s %s" latch chain from to after before]
foreach row $lockup_rows {
  puts $report [format "%-18s %5d %-5s %-5s %-40s %s" {*}$row]
}
puts $report ""
puts $report [string repeat = 78]
puts $report "Flops outside the chains"
puts $report [string repeat = 78]
foreach row [lsort -index 0 $plain] {
  puts $report [format "%-60s %s" {*}$row]
}
close $report

puts "scan_stitch: $chain_count chains of [join $lengths {, }] flops, [llength $lockup_rows] lockup latches"

# ----------------------------------------------------------------------------
# Supplies of the new cells
# ----------------------------------------------------------------------------

# The port buffers and lockup latches are created after the grid, so their
# supply pins are joined to the rails here.
global_connect
