# ============================================================================
# port_gates.tcl
# Macro port clock gates beside their clock pins
# ============================================================================

source [file join [file dirname [info script]] regions.tcl]

set block  [ord::get_db_block]
set dbu    [$block getDefUnits]
set gap    [expr {round($::env(PORT_GATE_GAP) * $dbu)}]
set master [[ord::get_db] findMaster $::env(PORT_GATE_CELL)]

# ----------------------------------------------------------------------------
# Gates and their macro pins
# ----------------------------------------------------------------------------

set gates {}
foreach inst [$block getInsts] {
  set output [$inst findITerm GCLK]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  set pins {}
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    lappend pins $iterm
  }
  if {[llength $pins] == 1 && [[[[lindex $pins 0] getInst] getMaster] isBlock]} {
    lappend gates [list $inst [lindex $pins 0]]
  }
}
if {[llength $gates] != 20} {
  error "port_gates: found [llength $gates] gates that drive one macro clock pin, not 20"
}

# ----------------------------------------------------------------------------
# Free sites
# ----------------------------------------------------------------------------

set rows {}
foreach row [$block getRows] {
  lappend rows [list [lindex [$row getOrigin] 1] [$row getOrient] [$row getBBox]]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set obstacles {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc overlaps {obstacles x1 y1 x2 y2} {
  foreach box $obstacles {
    lassign $box a1 b1 a2 b2
    if {$a1 < $x2 && $a2 > $x1 && $b1 < $y2 && $b2 > $y1} {
      return 1
    }
  }
  return 0
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# A pin on the macro's top edge gets its gate in the first row above the
# edge and the gap, a pin on the bottom edge in the last row below them.
# The gate is centred on the pin and moves sideways, a site at a time, to
# the nearest free place.
foreach entry $gates {
  lassign $entry gate pin
  if {[$gate getMaster] ne $master} {
    $gate swapMaster $master
  }
  set macro [[$pin getInst] getBBox]
  lassign [$pin getAvgXY] found pin_x pin_y
  if {!$found} {
    error "port_gates: [[$pin getInst] getName]/[[$pin getMTerm] getName] has no shape"
  }
  set width [[$gate getMaster] getWidth]
  if {abs($pin_y - [$macro yMax]) < abs($pin_y - [$macro yMin])} {
    set wanted [expr {[$macro yMax] + $gap}]
    set choice ""
    foreach row [lsort -integer -index 0 $rows] {
      if {[lindex $row 0] >= $wanted} {
        set choice $row
        break
      }
    }
  } else {
    set wanted [expr {[$macro yMin] - $gap - $row_height}]
    set choice ""
    foreach row [lsort -integer -decreasing -index 0 $rows] {
      if {[lindex $row 0] <= $wanted} {
        set choice $row
        break
      }
    }
  }
  if {$choice eq ""} {
    error "port_gates: no row for [$gate getName] beside its macro"
  }
  lassign $choice y orientation row_box

  set origin [$row_box xMin]
  set centre [expr {$origin + round(double($pin_x - $width / 2 - $origin) / $site_width) * $site_width}]
  set x ""
  for {set step 0} {$step < 200} {incr step} {
    foreach candidate [list [expr {$centre + $step * $site_width}] [expr {$centre - $step * $site_width}]] {
      if {$candidate < [$row_box xMin] || $candidate + $width > [$row_box xMax]} continue
      if {![overlaps $obstacles $candidate $y [expr {$candidate + $width}] [expr {$y + $row_height}]]} {
        set x $candidate
        break
      }
    }
    if {$x ne ""} break
  }
  if {$x eq ""} {
    error "port_gates: no free site for [$gate getName]"
  }

  place_inst -name [$gate getName] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -orientation $orientation -status FIRM
  lappend obstacles [list $x $y [expr {$x + $width}] [expr {$y + $row_height}]]
  puts [format "port_gates: %-48s %9.3f %9.3f  %-40s %6.1f um" [$gate getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
    [[$pin getInst] getName]/[[$pin getMTerm] getName] \
    [expr {(abs($x + $width / 2 - $pin_x) + abs($y + $row_height / 2 - $pin_y)) / double($dbu)}]]
}
