# ============================================================================
# macro_feed.tcl
# Side feeds from the grid into each SRAM
# ============================================================================

# Beside each side edge of every SRAM stand two met4 bars, VDD next to the
# edge and VSS outside it. The macro's supply lines that end on that edge
# are extended on met3 out to their own bar, the VSS lines passing under
# the VDD bar, and each gets a via3 there. The core's met5 straps drop onto
# the bars with via4s.
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDefUnits]
set met3  [$tech findLayer met3]
set met4  [$tech findLayer met4]
set met5  [$tech findLayer met5]
set via3  [$tech findVia M3M4_PR]
set via4  [$tech findVia M4M5_PR]

lassign $::env(MACRO_FEED_BARS) bar_gap bar_width bar_space
set gap     [expr {round($bar_gap * $dbu)}]
set width   [expr {round($bar_width * $dbu)}]
set space   [expr {round($bar_space * $dbu)}]
set overlap [expr {round(0.1 * $dbu)}]
set strip   [expr {round(($bar_gap + 2 * $bar_width + $bar_space + 0.3) * $dbu)}]
set reach   [expr {round(1.0 * $dbu)}]

# ----------------------------------------------------------------------------
# Line ends left open by the macro's LEF
# ----------------------------------------------------------------------------

# One line each: net (vdd or gnd), side (west or east), y range and the x
# where the line ends, in the macro's own microns
set lines {}
set channel [open $::env(MACRO_FEED_LINES) r]
foreach line [split [read $channel] \n] {
  if {[string trim $line] eq "" || [string match "#*" [string trim $line]]} continue
  if {[llength $line] != 5 || [lindex $line 0] ni {vdd gnd} || [lindex $line 1] ni {west east}} {
    error "macro_feed: cannot read '$line' in $::env(MACRO_FEED_LINES)"
  }
  lappend lines $line
}
close $channel
if {[llength $lines] == 0} {
  error "macro_feed: no line ends in $::env(MACRO_FEED_LINES)"
}

# ----------------------------------------------------------------------------
# Blockages kept for the bars
# ----------------------------------------------------------------------------

set kept {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $met4 && [$box getDX] == $strip} {
    lappend kept $obstruction
  }
}
foreach obstruction $kept {
  odb::dbObstruction_destroy $obstruction
}
set removed [llength $kept]

# ----------------------------------------------------------------------------
# Bars, extensions and vias
# ----------------------------------------------------------------------------

set nets [dict create vdd [$block findNet VDD] gnd [$block findNet VSS]]
set wires {}
dict for {name net} $nets {
  dict set wires $name [odb::dbSWire_create $net ROUTED]
}

set macros 0
set vias3  0
set vias4  0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box         [$inst getBBox]
  set orientation [$inst getOrient]
  if {$orientation ni {R0 MX}} {
    error "macro_feed: [$inst getName] is placed $orientation, only R0 and MX are fed"
  }
  set y_low  [$box yMin]
  set y_high [$box yMax]
  incr macros

  # Bar x ranges by side and net
  set bars [dict create]
  set west [$box xMin]
  set east [$box xMax]
  dict set bars west vdd [list [expr {$west - $gap - $width}] [expr {$west - $gap}]]
  dict set bars west gnd [list [expr {$west - $gap - 2 * $width - $space}] [expr {$west - $gap - $width - $space}]]
  dict set bars east vdd [list [expr {$east + $gap}] [expr {$east + $gap + $width}]]
  dict set bars east gnd [list [expr {$east + $gap + $width + $space}] [expr {$east + $gap + 2 * $width + $space}]]

  dict for {side by_net} $bars {
    dict for {name span} $by_net {
      lassign $span x1 x2
      odb::dbSBox_create [dict get $wires $name] $met4 $x1 $y_low $x2 $y_high STRIPE
    }
  }

  foreach line $lines {
    lassign $line name side low high end
    if {$orientation eq "R0"} {
      set y1 [expr {$y_low + round($low * $dbu)}]
      set y2 [expr {$y_low + round($high * $dbu)}]
    } else {
      set y1 [expr {$y_high - round($high * $dbu)}]
      set y2 [expr {$y_high - round($low * $dbu)}]
    }
    set x_end [expr {$west + round($end * $dbu)}]
    lassign [dict get $bars $side $name] x1 x2
    if {$side eq "west"} {
      set from $x1
      set to   [expr {$x_end + $overlap}]
    } else {
      set from [expr {$x_end - $overlap}]
      set to   $x2
    }
    set wire [dict get $wires $name]
    odb::dbSBox_create $wire $met3 $from $y1 $to $y2 STRIPE
    odb::dbSBox_create $wire $via3 [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}] STRIPE
    incr vias3
  }

  # Each met5 strap of a net that crosses that net's bar drops onto it
  dict for {name net} $nets {
    foreach swire [$net getSWires] {
      foreach strap [$swire getWires] {
        if {[$strap isVia] || [$strap getTechLayer] ne $met5} continue
        set strap_y [expr {([$strap yMin] + [$strap yMax]) / 2}]
        if {[$strap yMin] < $y_low || [$strap yMax] > $y_high} continue
        foreach side {west east} {
          lassign [dict get $bars $side $name] x1 x2
          if {[$strap xMin] > $x1 || [$strap xMax] < $x2} continue
          foreach offset {-800 800} {
            odb::dbSBox_create [dict get $wires $name] $via4 [expr {($x1 + $x2) / 2}] [expr {$strap_y + $offset}] STRIPE
            incr vias4
          }
        }
      }
    }
  }
}

puts "macro_feed: $macros macros, [llength $lines] line ends each, $vias3 via3 and $vias4 via4, $removed blockages removed"
if {$removed != 2 * $macros} {
  error "macro_feed: expected [expr {2 * $macros}] bar blockages, found $removed"
}
