# ============================================================================
# pins_given.tcl
# Port pins copied from an earlier layout
# ============================================================================

# A grade that drops into an earlier slot takes every signal pin exactly as
# that layout has it, layer, shape and position, read from its DEF.
set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
set source $::env(PIN_SOURCE_DEF)

set channel [open $source r]
set text    [read $channel]
close $channel

if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> section]} {
  error "pins_given: no PINS section in $source"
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

set placed 0
foreach entry $entries {
  if {[string match "*+ SPECIAL*" $entry]} continue
  if {![regexp {^\s*- (\S+) .*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;} \
          $entry -> name layer_name x1 y1 x2 y2 x y]} {
    error "pins_given: cannot read the pin entry '[string trim [lindex [split $entry \n] 0]]'"
  }
  set name [string map {\\ {}} $name]
  set term [$block findBTerm $name]
  if {$term eq "NULL"} {
    error "pins_given: $source has pin $name, which this netlist lacks"
  }
  foreach pin [$term getBPins] {
    odb::dbBPin_destroy $pin
  }
  set pin [odb::dbBPin_create $term]
  odb::dbBox_create $pin [$tech findLayer $layer_name] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
  # Fixed, so that the pin placer after global placement leaves them
  $pin setPlacementStatus FIRM
  incr placed
}

# Every signal port must have been given a pin
foreach term [$block getBTerms] {
  if {[$term getSigType] ni {SIGNAL CLOCK}} continue
  if {[llength [$term getBPins]] == 0} {
    error "pins_given: port [$term getName] has no pin in $source"
  }
}
puts "pins_given: $placed pins taken from $source"
