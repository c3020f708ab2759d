# ============================================================================
# pins_moved.tcl
# Port pins of an earlier layout, moved with the edges
# ============================================================================

# A derivative on a new outline keeps each pin's layer, shape, side and
# order from an earlier layout's DEF. North and south pins keep their x and
# follow their edge, west and east pins follow their edge and move up by
# half of the height added, so that they keep their offset from mid-height.
set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
set source $::env(PIN_SOURCE_DEF)

set channel [open $source r]
set text    [read $channel]
close $channel

if {![regexp {\nDIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;} $text -> old_width old_height]} {
  error "pins_moved: no DIEAREA from the origin in $source"
}
if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> section]} {
  error "pins_moved: no PINS section in $source"
}

set die [$block getDieArea]
if {[$die xMin] != 0 || [$die yMin] != 0} {
  error "pins_moved: the die does not start at the origin"
}
set new_width  [$die xMax]
set new_height [$die yMax]
set rise       [expr {($new_height - $old_height) / 2}]
if {($new_height - $old_height) % 2 != 0} {
  error "pins_moved: the added height is not an even number of database units"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Entries start at a line that opens with a dash
set entries {}
foreach line [split $section \n] {
  if {[regexp {^\s*- } $line]} {
    lappend entries $line
  } elseif {[llength $entries] > 0} {
    lset entries end "[lindex $entries end] $line"
  }
}

set moved [dict create north 0 south 0 west 0 east 0]
foreach entry $entries {
  if {[string match "*+ SPECIAL*" $entry]} continue
  if {![regexp {^\s*- (\S+) .*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;} \
          $entry -> name layer_name x1 y1 x2 y2 x y]} {
    error "pins_moved: cannot read the pin entry '[string trim [lindex [split $entry \n] 0]]'"
  }
  set name [string map {\\ {}} $name]
  set term [$block findBTerm $name]
  if {$term eq "NULL"} {
    error "pins_moved: $source has pin $name, which this netlist lacks"
  }

  # The side is the edge that the shape touches
  if {$y + $y2 == $old_height} {
    set side north
    set y [expr {$new_height - ($old_height - $y)}]
  } elseif {$y + $y1 == 0} {
    set side south
  } elseif {$x + $x1 == 0} {
    set side west
    set y [expr {$y + $rise}]
  } elseif {$x + $x2 == $old_width} {
    set side east
    set x [expr {$new_width - ($old_width - $x)}]
    set y [expr {$y + $rise}]
  } else {
    error "pins_moved: pin $name touches no edge of $source"
  }
  if {$x + $x1 < 0 || $x + $x2 > $new_width || $y + $y1 < 0 || $y + $y2 > $new_height} {
    error "pins_moved: pin $name falls outside the die"
  }

  foreach pin [$term getBPins] {
    odb::dbBPin_destroy $pin
  }
  set pin [odb::dbBPin_create $term]
  odb::dbBox_create $pin [$tech findLayer $layer_name] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
  # Fixed, so that the pin placer after global placement leaves them
  $pin setPlacementStatus FIRM
  dict incr moved $side
}

# Every signal port must have been given a pin
foreach term [$block getBTerms] {
  if {[$term getSigType] ni {SIGNAL CLOCK}} continue
  if {[llength [$term getBPins]] == 0} {
    error "pins_moved: port [$term getName] has no pin in $source"
  }
}
puts "pins_moved: [join [lmap {side count} $moved {format {%d %s} $count $side}] {, }] pins from $source, west and east raised by [expr {double($rise) / [$block getDefUnits]}] um"
