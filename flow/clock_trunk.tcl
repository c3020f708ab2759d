# ============================================================================
# clock_trunk.tcl
# clk_core trunk, taps and gated branches ahead of the tree
# ============================================================================

source [file join [file dirname [info script]] padding.tcl]

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]

# Clock wires are estimated on the layers that they are routed on
set_wire_rc -clock -layers {met3 met4}

# Clock cell centred on x y, driving a new net of its own name
proc clock_cell {name cell input x y} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set inst   [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  foreach mterm [$master getMTerms] {
    switch [$mterm getIoType] {
      INPUT  { [$inst findITerm [$mterm getName]] connect $input }
      OUTPUT { [$inst findITerm [$mterm getName]] connect $output }
    }
  }
  return $output
}

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc mean {values} {
  return [expr {round([tcl::mathop::+ {*}$values] / double([llength $values]))}]
}

# Pins {iterm x y} split in halves across their longer side until each part
# has at most size pins and a half perimeter of at most span
proc clusters {pins size span} {
  set xs [lmap pin $pins {lindex $pin 1}]
  set ys [lmap pin $pins {lindex $pin 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $pins] <= $size && $dx + $dy <= $span} {
    return [list $pins]
  }
  set sorted [lsort -integer -index [expr {$dx >= $dy ? 1 : 2}] $pins]
  set half   [expr {[llength $sorted] / 2}]
  return [concat [clusters [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
                 [clusters [lrange $sorted $half end] $size $span]]
}

# ----------------------------------------------------------------------------
# Loads of clk_core
# ----------------------------------------------------------------------------

# A gate whose clock reaches only macro pins gates a macro port. It stays
# beside its macro and is fed from the trunk below; the others go onto the
# gate lines with their registers.
proc drives_macros_only {gate} {
  set loads 0
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {![[[$iterm getInst] getMaster] isBlock]} {
      return 0
    }
    incr loads
  }
  return [expr {$loads > 0}]
}

set root  [[[$block findInst u_clkmux.u_clock_or] findITerm X] getNet]
set plain {}
set gates {}
set port_gates {}
foreach iterm [$root getITerms] {
  if {[$iterm isOutputSignal]} continue
  set inst [$iterm getInst]
  if {[$inst findITerm GCLK] eq "NULL"} {
    lappend plain [concat $iterm [pin_location $iterm]]
  } elseif {[drives_macros_only $inst]} {
    lappend port_gates [concat $iterm [pin_location $iterm]]
  } else {
    lappend gates $inst
  }
}
if {[llength $plain] == 0 || [llength $gates] == 0} {
  error "clock_trunk: [$root getName] has [llength $plain] loads and [llength $gates] clock gates"
}
puts "clock_trunk: [llength $plain] loads and [llength $gates] clock gates on [$root getName]"

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------

# Each repeater drives the segment up to the next one along the centre line.
# An inverting repeater flips its segment, and the taps there flip it back.
set trunk_y   [expr {([$core yMin] + [$core yMax]) / 2}]
set inverting [string match *inv* $::env(CTS_TRUNK_CELL)]
set segments  {}
set trunk     {}
set input     $root
set polarity  0
foreach x_um $::env(CTS_TRUNK_X) {
  set x        [expr {round($x_um * $dbu)}]
  set input    [clock_cell clk_trunk_[llength $segments] $::env(CTS_TRUNK_CELL) $input $x $trunk_y]
  set polarity [expr {$polarity ^ $inverting}]
  lappend segments [list $x $input $polarity]
  lappend trunk $input
}

# Tap cell for a point of the trunk, which keeps the clock's polarity
proc tap_on {segments x cells} {
  set segment [lindex $segments 0]
  foreach candidate $segments {
    if {[lindex $candidate 0] <= $x} {
      set segment $candidate
    }
  }
  lassign $segment segment_x net polarity
  return [list $net [lindex $cells $polarity]]
}

# ----------------------------------------------------------------------------
# Gate lines
# ----------------------------------------------------------------------------

# The clock gates hang straight on lines of their own, driven from the end
# of the first segment. Each gate moves onto its line at the median x of its
# registers, so that its branch starts midway along them. The gates split
# into lines by x, because one line over the whole field is too slow.
#
# The lines keep CTS_GATE_LINE_SPACING from the trunk and each other, two
# global-route cells. Next to the trunk in the central channel, the wide
# lines left met3 no room, and one was routed on met1 for 2 mm, with
# 0.78 ns of slew at its far gates.
set line_x [expr {round($::env(CTS_GATE_LINE_X) * $dbu)}]
set feed   ""
foreach segment $segments {
  lassign $segment segment_x segment_net segment_polarity
  if {$segment_x < $line_x && $segment_polarity == $inverting} {
    set feed $segment_net
  }
}
if {$feed eq ""} {
  error "clock_trunk: no trunk segment can feed the gate lines at $::env(CTS_GATE_LINE_X) um"
}

set gate_master [[ord::get_db] findMaster $::env(CTS_GATE_CELL)]
set placed {}
foreach gate $gates {
  set xs {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend xs [lindex [pin_location $iterm] 0]
    }
  }
  set median [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
  lappend placed [list $gate [expr {max($median, $line_x + [$gate_master getWidth])}]]
  if {[$gate getMaster] ne $gate_master} {
    $gate swapMaster $gate_master
  }
}

set lines    $::env(CTS_GATE_LINES)
set placed   [lsort -integer -index 1 $placed]
set per_line [expr {int(ceil([llength $placed] / double($lines)))}]
for {set line 0} {$line < $lines} {incr line} {
  set y   [expr {round($trunk_y + ($line % 2 ? 1 : -1) * ($line / 2 + 1) * $::env(CTS_GATE_LINE_SPACING) * $dbu)}]
  set net [clock_cell clk_gate_line_$line $::env(CTS_TRUNK_CELL) $feed $line_x $y]
  foreach entry [lrange $placed [expr {$line * $per_line}] [expr {($line + 1) * $per_line - 1}]] {
    lassign $entry gate x
    $gate setLocation [expr {$x - [$gate_master getWidth] / 2}] [expr {$y - [$gate_master getHeight] / 2}]
    $gate setPlacementStatus PLACED
    set clock_pin [$gate findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $net
  }
}

# ----------------------------------------------------------------------------
# Gated branches
# ----------------------------------------------------------------------------

# Each gate drives one cell beside it, which drives a leaf for each cluster
# of the gate's registers. The tree builder spends three levels of buffers
# here, which the gated registers cannot afford. A pair of inverters is
# half as slow at ss.
lassign $::env(CTS_GATE_CLUSTER) cluster_size cluster_span
lassign $::env(CTS_GATE_CELLS) branch_cell leaf_cell
if {[string match *inv* $branch_cell] != [string match *inv* $leaf_cell]} {
  error "clock_trunk: the gated branch cells $branch_cell and $leaf_cell would invert the clock"
}
set index 0
foreach entry $placed {
  set gate  [lindex $entry 0]
  set gated [[$gate findITerm GCLK] getNet]
  set pins  {}
  foreach iterm [$gated getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend pins [concat $iterm [pin_location $iterm]]
    }
  }
  set box    [$gate getBBox]
  set name   clk_gated_[incr index]
  set branch [clock_cell ${name}_root $branch_cell $gated \
                [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMax] + [$box getDY] / 2}]]
  set leaf 0
  foreach members [clusters $pins $cluster_size [expr {round($cluster_span * $dbu)}]] {
    set net [clock_cell ${name}_leaf_[incr leaf] $leaf_cell $branch \
               [mean [lmap pin $members {lindex $pin 1}]] [mean [lmap pin $members {lindex $pin 2}]]]
    foreach pin $members {
      [lindex $pin 0] disconnect
      [lindex $pin 0] connect $net
    }
  }
}

# ----------------------------------------------------------------------------
# Forwarded clock
# ----------------------------------------------------------------------------

# The out_clk port buffer gets a tap of its own beside it on the last
# segment, so that the forwarded edge leaves with the output registers'
set port_loads [[[$block findBTerm out_clk] getNet] getITerms]
if {[llength $port_loads] != 1} {
  error "clock_trunk: out_clk is not driven by exactly one cell"
}
set port_buffer [[lindex $port_loads 0] getInst]
set port_input  [lsearch -inline -index 0 $plain [$port_buffer findITerm A]]
if {$port_input eq ""} {
  error "clock_trunk: the out_clk buffer [$port_buffer getName] is not on [$root getName]"
}
lassign $port_input iterm x y
lassign [tap_on $segments $x $::env(CTS_TAP_CELLS)] net cell
set net [clock_cell clk_out_tap $cell $net [expr {$x - 2 * [[$port_buffer getMaster] getWidth]}] $y]
$iterm disconnect
$iterm connect $net
set plain [lsearch -all -inline -not -index 0 $plain $iterm]

# ----------------------------------------------------------------------------
# Taps, one for each vertical slice
# ----------------------------------------------------------------------------

set xs      [lmap load $plain {lindex $load 1}]
set first_x [tcl::mathfunc::min {*}$xs]
set last_x  [tcl::mathfunc::max {*}$xs]
set slices  [expr {max(1, int(ceil(($last_x - $first_x + 1.0) / ($::env(CTS_TAP_PITCH) * $dbu))))}]
set pitch   [expr {($last_x - $first_x + 1.0) / $slices}]

set loads {}
foreach load $plain {
  lassign $load iterm x
  dict lappend loads [expr {min($slices - 1, int(($x - $first_x) / $pitch))}] $iterm
}

set tree_nets {}
for {set slice 0} {$slice < $slices} {incr slice} {
  if {![dict exists $loads $slice]} continue
  set x [expr {round($first_x + ($slice + 0.5) * $pitch)}]
  lassign [tap_on $segments $x $::env(CTS_TAP_CELLS)] net cell
  set net [clock_cell clk_tap_$slice $cell $net $x $trunk_y]
  foreach iterm [dict get $loads $slice] {
    $iterm disconnect
    $iterm connect $net
  }
  lappend tree_nets [$net getName]
}

# ----------------------------------------------------------------------------
# Macro port gates
# ----------------------------------------------------------------------------

# The port gates of each slice get a tap of their own on the trunk beside
# the slice's tap. Their nets are not given to the tree builder, which
# would put the gates at the level of the registers and add the gate's
# delay to the macro pin. Fed from the trunk, the gates start early, and
# the balance step delays each port tap until the macro pins behind its
# gates arrive where the other sinks do.
set port_gate_loads {}
foreach load $port_gates {
  lassign $load iterm x
  dict lappend port_gate_loads [expr {max(0, min($slices - 1, int(($x - $first_x) / $pitch)))}] $iterm
}
set port_taps 0
dict for {slice members} $port_gate_loads {
  set x [expr {round($first_x + ($slice + 0.5) * $pitch)}]
  lassign [tap_on $segments $x $::env(CTS_TAP_CELLS)] net cell
  set net [clock_cell clk_port_tap_$slice $cell $net [expr {$x + round(20 * $dbu)}] $trunk_y]
  foreach iterm $members {
    $iterm disconnect
    $iterm connect $net
  }
  incr port_taps
}
if {[llength $port_gates] > 0} {
  puts "clock_trunk: [llength $port_gates] macro port gates on $port_taps taps of their own"
}

# ----------------------------------------------------------------------------
# Other clock nets
# ----------------------------------------------------------------------------

# The mux's own flops on each source port get one buffer, so that the port
# drives little more than its leg gate. Listed for the tree builder, a port
# net would be balanced against the gated registers behind the mux.
foreach name {u_clkmux.u_oct_gate u_clkmux.u_lid_gate} {
  set leg  [$block findInst $name]
  set port [[$leg findITerm CLK] getNet]
  set flops {}
  foreach iterm [$port getITerms] {
    if {[$iterm getInst] ne $leg && ![$iterm isOutputSignal]} {
      lappend flops $iterm
    }
  }
  set box [$leg getBBox]
  set net [clock_cell clk_[$port getName]_flops $::env(CTS_PORT_BUFFER) $port [$box xMax] [$box yMin]]
  foreach iterm $flops {
    $iterm disconnect
    $iterm connect $net
  }
}

# hclk and scan_clk get a buffer just inside the core at the pin
set port_cells [list hclk $::env(CTS_PORT_BUFFER) scan_clk $::env(CTS_SCAN_BUFFER)]
set port_xy    {}
foreach {name cell} $port_cells {
  set port  [[$block findBTerm $name] getNet]
  set loads {}
  foreach iterm [$port getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  set box [[$block findBTerm $name] getBBox]
  set x   [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
  set y   [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
  set net [clock_cell clk_${name}_port $cell $port $x $y]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  dict set port_xy $name [list $x $y]
}

# scan_clk runs about 2.3 mm from its pin to the scan leg at the west edge.
# A repeater halfway and a buffer beside the leg gate keep its edge within
# the slew limit.
set leg     [$block findInst u_clkmux.u_scan_gate]
set leg_pin [$leg findITerm CLK]
lassign [dict get $port_xy scan_clk] pin_x pin_y
lassign [pin_location $leg_pin] leg_x leg_y
set net [clock_cell clk_scan_repeater $::env(CTS_SCAN_BUFFER) [$leg_pin getNet] \
           [expr {($pin_x + $leg_x) / 2}] [expr {($pin_y + $leg_y) / 2}]]
set net [clock_cell clk_scan_leg $::env(CTS_SCAN_BUFFER) $net [[$leg getBBox] xMax] [[$leg getBBox] yMax]]
$leg_pin disconnect
$leg_pin connect $net

# hclk behind the scan mux
set hclk_mux [$block findInst u_hclk_mux.u_cell]
lappend tree_nets [[[$hclk_mux findITerm X] getNet] getName]

# Repair would resize or remove these, and the flow's inverter clones
# would copy the taps that drive registers. Timing repair once cloned the
# hclk mux, which splits the hclk tree at its root.
set_dont_touch [get_cells {clk_trunk_* clk_gate_line_* clk_gated_* clk_out_tap clk_tap_* clk_*_flops clk_*_port clk_scan_*}]
if {$port_taps > 0} {
  set_dont_touch [get_cells clk_port_tap_*]
}
set_dont_touch [get_cells [$hclk_mux getName]]

# ----------------------------------------------------------------------------
# Spacing rule on the trunk
# ----------------------------------------------------------------------------

# Double spacing keeps coupling off the trunk. Its width stays single,
# because a met3 segment of 1.7 mm has under 0.3 kohm and the trunk's
# delay is in the inverters' load: a wider wire only adds capacitance.
create_ndr -name clock_trunk -width {li1:met5 *1} -spacing {li1:met2 *1 met3:met4 *2 met5 *1}
foreach net $trunk {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# ----------------------------------------------------------------------------
# Tree builder arguments
# ----------------------------------------------------------------------------

# The flow reads CTS_ARGS after this hook, and the tap nets are named only
# here, so the arguments are put together here
set ::env(CTS_ARGS) [list -clk_nets $tree_nets \
                      -buf_list $::env(CTS_BUF_LIST) \
                      -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
                      -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
                      -max_slew $::env(CTS_MAX_SLEW)]
puts "clock_trunk: [llength $segments] repeaters, [llength $trunk] NDR nets, $index gated branches, [llength $tree_nets] nets for the tree builder"
