# ============================================================================
# regions.tcl
# Clock mux and output stage held beside their pins
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]

# The leg gates and the combining OR sit between the clk_oct and clk_lid
# pins, so both legs are short and equal. Global placement would pull them
# toward their sinks and put the port wires into the insertion delay.
set cells {}
foreach inst [$block getInsts] {
  if {![string match u_clkmux.* [$inst getName]]} continue
  if {[regexp {__(s?dlclkp|or3)_} [[$inst getMaster] getName]]} {
    lappend cells $inst
  }
}
if {[llength $cells] != 4} {
  error "regions: found [llength $cells] gate and OR cells in u_clkmux, not 4"
}

# ----------------------------------------------------------------------------
# Clock mux: free sites beside the pins
# ----------------------------------------------------------------------------

set row        [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set pin_box    [[lindex [[$block findBTerm clk_oct] getBPins] 0] getBBox]
set pin_y      [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

# Taps and other fixed cells near the pins, to place around
set window_x [expr {[$core xMin] + round(60 * $dbu)}]
set obstacles {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  if {[$box xMin] < $window_x && abs([$box yMin] - $pin_y) < 20 * $row_height} {
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc is_free {obstacles x1 y1 x2 y2} {
  foreach box $obstacles {
    lassign $box a1 b1 a2 b2
    if {$a1 < $x2 && $a2 > $x1 && $b1 < $y2 && $b2 > $y1} {
      return 0
    }
  }
  return 1
}

# ----------------------------------------------------------------------------
# Clock mux: gates and OR
# ----------------------------------------------------------------------------

# One cell a row, in the rows around the pins, from the first free site
set base_row [expr {round(double($pin_y - [$core yMin]) / $row_height) - [llength $cells] / 2}]
foreach inst $cells offset {0 1 2 3} {
  set y [expr {[$core yMin] + ($base_row + $offset) * $row_height}]
  set width [[$inst getMaster] getWidth]
  set x [expr {[$core xMin] + 2 * $site_width}]
  while {![is_free $obstacles $x $y [expr {$x + $width}] [expr {$y + $row_height}]]} {
    incr x $site_width
    if {$x > $window_x} {
      error "regions: no free site for [$inst getName]"
    }
  }
  foreach candidate [$block getRows] {
    if {[lindex [$candidate getOrigin] 1] == $y} {
      set orientation [$candidate getOrient]
      break
    }
  }
  place_inst -name [$inst getName] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -orientation $orientation -status FIRM
  lappend obstacles [list $x $y [expr {$x + $width}] [expr {$y + $row_height}]]
  puts [format "regions: %-32s %9.3f %9.3f %s" [$inst getName] [expr {double($x) / $dbu}] \
    [expr {double($y) / $dbu}] $orientation]
}

# ----------------------------------------------------------------------------
# Clock mux: fence for the rest
# ----------------------------------------------------------------------------

# The legs' synchronizers and token flops stay beside their gates, so the
# clk_oct and clk_lid port nets are a few microns long and get no tree of
# their own ahead of the gates, which would make the legs differ.
set fence_x [expr {[$core xMin] + round(80 * $dbu)}]
set fence_y1 [expr {$pin_y - round(40 * $dbu)}]
set fence_y2 [expr {$pin_y + round(40 * $dbu)}]
set region [odb::dbRegion_create $block clock_mux]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [$core xMin] $fence_y1 $fence_x $fence_y2
set group [odb::dbGroup_create $region clock_mux]
set fenced 0
foreach inst [$block getInsts] {
  if {[string match u_clkmux.* [$inst getName]] && ![$inst isFixed]} {
    $group addInst $inst
    incr fenced
  }
}
puts "regions: $fenced cells fenced beside the pins"

# ----------------------------------------------------------------------------
# Output registers at the east end
# ----------------------------------------------------------------------------

# The 34 east outputs must change within 1.0 ns of each other, so their
# registers sit together beside the pins, at the east end of the central
# channel, and every port wire is about as long as the next.
set outputs {}
foreach inst [$block getInsts] {
  if {[string match u_output.* [$inst getName]] && [regexp {__s?e?df} [[$inst getMaster] getName]]} {
    lappend outputs $inst
  }
}
set out_box [[lindex [[$block findBTerm out_clk] getBPins] 0] getBBox]
set out_y   [expr {([$out_box yMin] + [$out_box yMax]) / 2}]
set region  [odb::dbRegion_create $block output_stage]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {[$core xMax] - round(100 * $dbu)}] [expr {$out_y - round(100 * $dbu)}] \
  [$core xMax] [expr {$out_y + round(100 * $dbu)}]
set group [odb::dbGroup_create $region output_stage]
foreach inst $outputs {
  $group addInst $inst
}
puts "regions: [llength $outputs] output registers fenced at the east end"
