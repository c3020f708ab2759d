# ============================================================================
# check_placed.tcl
# Stops the flow on broken constraints, macros or supplies
# ============================================================================

set report $::env(REPORTS_DIR)/check_placed_[file rootname [file tail $::env(CHECK_SDC)]].rpt
set output [open $report w]
set faults 0

proc fault {text} {
  global output faults
  puts $output "FAIL  $text"
  puts "check_placed: FAIL $text"
  incr faults
}

foreach liberty $::env(SLOW_LIB_FILES) {
  read_liberty $liberty
}
read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Constraints that match nothing
# ----------------------------------------------------------------------------

# The mode's SDC is read as the flow reads it. A warning that a name was not
# found, or that a command was left with an empty list, means a lost
# constraint.
set sdc $::env(CHECK_SDC)
sta::redirect_string_begin
read_sdc $sdc
set text [sta::redirect_string_end]
puts $text
foreach line [split $text "\n"] {
  if {[regexp {not found|does nothing|matches nothing} $line]} {
    fault "[file tail $sdc]: $line"
  }
}

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------

# Two kinds of port are left out by name: inputs that the design never reads
# (listed under [[allow]] in the sign-off configuration) and the forwarded
# clock, which becomes a generated clock once the tree is built.
set unread {haddr[0] haddr[1] htrans[0] hburst[0] hburst[1] hburst[2] hprot[0] hprot[1] hprot[2] hprot[3] out_clk}
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks
set text [sta::redirect_string_end]

# Spare flops have their clock pin tied low until a metal fix uses them, so
# their clock pins are the only unclocked ones allowed.
set listing ""
set unconstrained 0
foreach line [split $text "\n"] {
  if {[regexp {unconstrained endpoint} $line]} {
    set listing endpoints
    continue
  }
  if {[regexp {unclocked register/latch pin} $line]} {
    set listing unclocked
    continue
  }
  if {$listing eq "endpoints" && [regexp {^\s+(\S+)$} $line -> name]} {
    if {[lsearch -exact $unread $name] < 0} {
      incr unconstrained
      if {$unconstrained <= 20} {
        fault "unconstrained endpoint $name"
      }
    }
    continue
  }
  if {$listing eq "unclocked" && [regexp {^\s+(\S+)$} $line -> name]} {
    if {![string match spare_* $name]} {
      fault "unclocked register pin $name"
    }
    continue
  }
  set listing ""
  if {[regexp {Warning} $line]} {
    fault "check_setup: $line"
  }
}
if {$unconstrained > 20} {
  fault "[expr {$unconstrained - 20}] more unconstrained endpoints"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set core   [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    fault "macro [$inst getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fault "macro [$inst getName] lies outside the core"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
        [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fault "macros [$first getName] and [$second getName] overlap"
    }
  }
}
if {[llength $macros] != 10} {
  fault "[llength $macros] macros placed, 10 expected"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[lsearch {POWER GROUND} [[$iterm getMTerm] getSigType]] < 0} continue
    if {[$iterm getNet] eq "NULL"} {
      incr open_pins
      if {$open_pins <= 10} {
        fault "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fault "power grid $net: $message"
  }
}

# ----------------------------------------------------------------------------
# Placement legality
# ----------------------------------------------------------------------------

if {[catch {check_placement -verbose} message]} {
  fault "check_placement: $message"
}

puts $output "faults $faults"
close $output
if {$faults > 0} {
  error "check_placed: $faults faults, see $report"
}
puts "check_placed: clean"
