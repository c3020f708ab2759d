# ============================================================================
# power_recovery.tcl
# Downsizes logic on paths with setup slack
# ============================================================================

# Each cell whose paths keep more than the floor is tried one size down,
# most slack first, and kept there only if every path through it still
# meets the floor in the current mode and its output slew stays within the
# limit. Passes repeat while cells go down. Clock cells, port cells, the
# ADC padding and whatever is dont_touch keep their sizes.
set floor     $::env(POWER_RECOVERY_FLOOR)
set slew_most $::env(POWER_RECOVERY_SLEW)
set block     [ord::get_db_block]
set db        [ord::get_db]

# ----------------------------------------------------------------------------
# Sizes of each cell family
# ----------------------------------------------------------------------------

set barred {}
foreach pattern $::env(DONT_USE_CELLS) {
  foreach cell [get_lib_cells -quiet */$pattern] {
    dict set barred [get_name $cell] 1
  }
}
set ::recovery_sizes {}
foreach master [$db getLibs] {
  foreach cell [$master getMasters] {
    set name [$cell getName]
    if {[regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_(\d+)$} $name -> family size] && ![dict exists $barred $name]} {
      dict lappend ::recovery_sizes $family [list $size $name]
    }
  }
}

proc smaller {master} {
  if {![regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_(\d+)$} $master -> family size]} {
    return ""
  }
  if {![dict exists $::recovery_sizes $family]} {
    return ""
  }
  set best ""
  set best_size 0
  foreach entry [dict get $::recovery_sizes $family] {
    lassign $entry other name
    if {$other < $size && $other > $best_size} {
      set best $name
      set best_size $other
    }
  }
  return $best
}

# ----------------------------------------------------------------------------
# Candidates
# ----------------------------------------------------------------------------

proc worst_of {pins} {
  set worst 1e30
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc slew_of {pins} {
  set most 0.0
  foreach pin $pins {
    set most [expr {max($most, [get_property $pin slew_max])}]
  }
  return $most
}

proc candidates {floor} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name   [$inst getName]
    if {[$master isBlock] || [$inst isDoNotTouch] || [$inst isFixed]} continue
    if {[string match clk_* $name] || [regexp {^(input|output)\d+$} $name]} continue
    if {[$inst findITerm GCLK] ne "NULL" || [$inst findITerm GATE] ne "NULL"} continue
    if {[smaller [$master getName]] eq ""} continue
    set outputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        if {[[$iterm getNet] getSigType] eq "CLOCK"} {
          set outputs {}
          break
        }
        lappend outputs [get_pins $name/[[$iterm getMTerm] getName]]
      }
    }
    if {[llength $outputs] == 0} continue
    set slack [worst_of $outputs]
    if {$slack > 1e6 || $slack < $floor} continue
    lappend found [list $inst $outputs $slack]
  }
  return [lsort -real -decreasing -index 2 $found]
}

# ----------------------------------------------------------------------------
# Downsizing
# ----------------------------------------------------------------------------

set area_before [rsz::design_area]
for {set pass 1} {$pass <= 3} {incr pass} {
  set kept 0
  set refused 0
  set tried [candidates $floor]
  foreach entry $tried {
    lassign $entry inst outputs
    set old [$inst getMaster]
    $inst swapMaster [$db findMaster [smaller [$old getName]]]
    if {[worst_of $outputs] < $floor || [slew_of $outputs] > $slew_most} {
      $inst swapMaster $old
      incr refused
    } else {
      incr kept
    }
  }
  puts "power_recovery: pass $pass, [llength $tried] cells tried, $kept downsized"
  if {$kept == 0} break
}
puts [format "power_recovery: cell area %.0f um2 before, %.0f um2 after" \
        [expr {$area_before * 1e12}] [expr {[rsz::design_area] * 1e12}]]
