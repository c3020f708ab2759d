# ============================================================================
# floorplan.tcl
# Die and core outline from the netlist area
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Cell and macro area
# ----------------------------------------------------------------------------

# Flops are counted at the area of their scan twins, because the swap follows
# right after the outline is fixed.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight]}]
    continue
  }
  set twin [$db findMaster [regsub {^sky130_fd_sc_hd__(e?df)} [$master getName] {sky130_fd_sc_hd__s\1}]]
  if {$twin ne "NULL" && $twin ne $master} {
    set master $twin
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
}
set cell_area  [expr {$cell_area / $dbu / $dbu}]
set macro_area [expr {$macro_area / $dbu / $dbu}]

# ----------------------------------------------------------------------------
# Core at the target utilization and aspect ratio or height
# ----------------------------------------------------------------------------

set tap_cell    [$db findMaster sky130_fd_sc_hd__tapvpwrvgnd_1]
set site_width  [expr {double([[$tap_cell getSite] getWidth]) / $dbu}]
set row_height  [expr {double([[$tap_cell getSite] getHeight]) / $dbu}]

set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set core_area   [expr {($cell_area + $macro_area) / $utilization}]

# A derivative that must fit the same row keeps a fixed height, and its
# width follows from the area
if {[info exists ::env(CORE_HEIGHT)]} {
  set core_height [expr {round($::env(CORE_HEIGHT) / $row_height) * $row_height}]
  set core_width  [expr {round($core_area / $core_height / $site_width) * $site_width}]
} else {
  set aspect      $::env(CORE_ASPECT_RATIO)
  set core_width  [expr {round(sqrt($core_area / $aspect) / $site_width) * $site_width}]
  set core_height [expr {round($core_width * $aspect / $row_height) * $row_height}]
}

# A grade that must drop into an earlier outline takes its width as given,
# and its utilization follows from the netlist
if {[info exists ::env(CORE_WIDTH)]} {
  set core_width  [expr {round($::env(CORE_WIDTH) / $site_width) * $site_width}]
  set core_area   [expr {$core_width * $core_height}]
  set utilization [expr {($cell_area + $macro_area) / $core_area}]
  puts [format "Outline: given core width, starting utilization %.2f%%" [expr {$utilization * 100}]]
}

# Margins are whole sites and rows, so the rows start on the die grid
set margin_x    [expr {ceil($::env(CORE_MARGIN) / $site_width) * $site_width}]
set margin_y    [expr {ceil($::env(CORE_MARGIN) / $row_height) * $row_height}]

set core_llx    $margin_x
set core_lly    $margin_y
set core_urx    [expr {$margin_x + $core_width}]
set core_ury    [expr {$margin_y + $core_height}]
set die_urx     [expr {$core_urx + $margin_x}]
set die_ury     [expr {$core_ury + $margin_y}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_urx $die_ury]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_llx $core_lly $core_urx $core_ury]
unset ::env(CORE_UTILIZATION)

puts [format "Outline: cells %.0f um2, macros %.0f um2, core %.0f um2 at %.0f%%" \
  $cell_area $macro_area $core_area [expr {$utilization * 100}]]
puts [format "Outline: core %.2f x %.2f um, die %.2f x %.2f um, %.2f to one" \
  $core_width $core_height $die_urx $die_ury [expr {$core_width / $core_height}]]
