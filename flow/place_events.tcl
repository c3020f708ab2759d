# ============================================================================
# place_events.tcl
# Cells off the macros, chain stitching and east port buffers
# ============================================================================

# The flow sources this inside a proc, and the chain script declares these
global block dbu

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Cells left over the macros
# ----------------------------------------------------------------------------

# Global placement leaves a few hundred cells over the macros. The
# legalizer ignores soft blockages and would put some of them in the
# channels between macros, away from the spare lattice. Each cell whose
# centre lies within a macro's halo is moved, before the chains are
# stitched, to one of the first points straight below, above, left or
# right of it that lie outside every blockage: the one nearest the cells
# it connects to. Taken by distance alone, cells over the last south macro
# went into the east channel and their nets overflowed its mouth.
set halo [expr {round(10.0 * $dbu)}]
set step [expr {round(1.0 * $dbu)}]

set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

set blocked $macro_boxes
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc in_blocked {boxes x y} {
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
      return $box
    }
  }
  return {}
}

proc escape_blocked {boxes core x y dx dy step} {
  while {[set box [in_blocked $boxes $x $y]] ne {}} {
    lassign $box x1 y1 x2 y2
    if {$dx < 0} { set x [expr {$x1 - $step}] }
    if {$dx > 0} { set x [expr {$x2 + $step}] }
    if {$dy < 0} { set y [expr {$y1 - $step}] }
    if {$dy > 0} { set y [expr {$y2 + $step}] }
    if {$x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax]} {
      return {}
    }
  }
  return [list $x $y]
}

# Centres of the cells that share a net with a cell, clock, reset and
# other nets of more than 20 pins left out
proc neighbours {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 20} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} continue
      set box [$other_inst getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return $points
}

set moved    0
set farthest 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[in_blocked $macro_boxes $x $y] eq {}} continue

  set others [neighbours $inst]
  set best {}
  set best_cost 0
  foreach direction {{0 -1} {0 1} {-1 0} {1 0}} {
    set point [escape_blocked $blocked $core $x $y {*}$direction $step]
    if {$point eq {}} continue
    lassign $point point_x point_y
    set cost [expr {abs($point_x - $x) + abs($point_y - $y)}]
    foreach other $others {
      set cost [expr {$cost + abs($point_x - [lindex $other 0]) + abs($point_y - [lindex $other 1])}]
    }
    if {$best eq {} || $cost < $best_cost} {
      set best $point
      set best_cost $cost
      set best_distance [expr {abs($point_x - $x) + abs($point_y - $y)}]
    }
  }
  if {$best eq {}} {
    error "place_events: no free point beside [$inst getName]"
  }

  lassign $best new_x new_y
  $inst setLocation [expr {$new_x - [$master getWidth] / 2}] [expr {$new_y - [$master getHeight] / 2}]
  incr moved
  set farthest [expr {max($farthest, $best_distance)}]
}
puts [format "place_events: %d cells moved off the macros, farthest %.1f um" $moved [expr {$farthest / double($dbu)}]]

source [file join [file dirname [info script]] place_altmem.tcl]

# ----------------------------------------------------------------------------
# scan_en fanout
# ----------------------------------------------------------------------------

# Rebuffering in timing-driven placement left one scan_en inverter driving
# 73 SCE pins, and the timer, which holds scan_en by case analysis, sees no
# reason to split it. A net of the scan_en tree with more than 64 loads is
# split here into groups of neighbouring loads, each behind a buffer at
# the group's centre.
set scan_limit   64
set scan_group   48
set split_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
set scan_nets    [list [[$block findBTerm scan_en] getNet]]
set split        0
for {set index 0} {$index < [llength $scan_nets]} {incr index} {
  set net [lindex $scan_nets $index]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {__(buf|inv|clkbuf|clkinv)_} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend scan_nets [$output getNet]
        }
      }
    }
    set box [$inst getBBox]
    lappend loads [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
  }
  if {[llength $loads] <= $scan_limit} continue

  set groups    [expr {int(ceil([llength $loads] / double($scan_group)))}]
  set per_group [expr {int(ceil([llength $loads] / double($groups)))}]
  set loads     [lsort -integer -index 0 $loads]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * $per_group}] [expr {($group + 1) * $per_group - 1}]]
    set sum_x 0
    set sum_y 0
    foreach member $members {
      incr sum_x [lindex $member 0]
      incr sum_y [lindex $member 1]
    }
    set buffer  [odb::dbInst_create $block $split_master scan_en_split_$split]
    set new_net [odb::dbNet_create $block scan_en_split_${split}_net]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $new_net
    foreach member $members {
      set iterm [lindex $member 2]
      $iterm disconnect
      $iterm connect $new_net
    }
    $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $buffer setPlacementStatus PLACED
    incr split
  }
  puts "place_events: scan_en net [$net getName] of [llength $loads] loads split into $groups"
}
if {$split > 0} {
  global_connect
}
