# ============================================================================
# port_buffers.tcl
# East output port buffers beside their pins
# ============================================================================

# Global placement put the output port buffers of the east edge below the
# first output pin, in the corner where the east channel meets the central
# channel, so that every out_data wire ran down the die margin past the
# pins. After placement each buffer is moved into the row of its pin, in
# the free site nearest the core's east edge, and fixed there, because the
# detailed placer otherwise took them back below the first pin.
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]
set die   [$block getDieArea]

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] == [$core xMax]} {
    lappend rows [list [$box yMin] [$row getOrient] [$box xMin]]
  }
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set obstacles {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$box xMax] > [$core xMax] - 100 * $site_width} {
      lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

proc free_at {obstacles x1 y1 x2 y2} {
  foreach box $obstacles {
    lassign $box a1 b1 a2 b2
    if {$a1 < $x2 && $a2 > $x1 && $b1 < $y2 && $b2 > $y1} {
      return 0
    }
  }
  return 1
}

# ----------------------------------------------------------------------------
# Buffers of the east outputs
# ----------------------------------------------------------------------------

set moved 0
foreach term [$block getBTerms] {
  if {[$term getIoType] ne "OUTPUT" || [$term getNet] eq "NULL"} continue
  set pins [$term getBPins]
  if {[llength $pins] != 1 || [[[lindex $pins 0] getBBox] xMax] != [$die xMax]} continue
  set pin_box [[lindex $pins 0] getBBox]
  set pin_y   [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  set buffer ""
  foreach iterm [[$term getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq "" || ![string match "*__*buf_*" [[$buffer getMaster] getName]]} {
    error "port_buffers: [$term getName] is not driven by a buffer"
  }
  set width [[$buffer getMaster] getWidth]

  # Rows nearest the pin first, each scanned west from the core edge
  set place ""
  foreach row [lsort -integer -index 3 [lmap row $rows {list {*}$row [expr {abs([lindex $row 0] + $row_height / 2 - $pin_y)}]}]] {
    lassign $row y orientation origin
    set x [expr {$origin + (([$core xMax] - $width - $origin) / $site_width) * $site_width}]
    for {set step 0} {$step < 100} {incr step} {
      if {[free_at $obstacles $x $y [expr {$x + $width}] [expr {$y + $row_height}]]} {
        set place [list $x $y $orientation]
        break
      }
      set x [expr {$x - $site_width}]
    }
    if {$place ne ""} break
  }
  if {$place eq ""} {
    error "port_buffers: no free site for [$buffer getName]"
  }
  lassign $place x y orientation
  $buffer setOrient $orientation
  $buffer setLocation $x $y
  $buffer setPlacementStatus FIRM
  lappend obstacles [list $x $y [expr {$x + $width}] [expr {$y + $row_height}]]
  incr moved
}
puts "port_buffers: $moved east output buffers moved beside their pins"
