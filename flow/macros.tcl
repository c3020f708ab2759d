# ============================================================================
# macros.tcl
# SRAM field of two rows at the east end
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]

set core_lly [expr {double([$core yMin]) / $dbu}]
set core_urx [expr {double([$core xMax]) / $dbu}]
set core_ury [expr {double([$core yMax]) / $dbu}]

# ----------------------------------------------------------------------------
# Field geometry
# ----------------------------------------------------------------------------

set outer_channel  40.0
set column_channel 60.0
set east_channel   50.0
set site_width     0.46

# Top edges sit 0.8 um above a multiple of 6.9 um (15 met2 tracks, one
# routing cell). Edges 2.5 and 3.6 um above the line have overflowed at
# global routing on sky130.
set cell_grid      6.9
set edge_offset    0.8

# Columns from west to east; port 1 of each row faces the central channel
set north_row {u_history.u_hist_bank0 u_history.u_hist_bank1 u_interp.u_coef_ram0 u_history.u_hist_bank2 u_history.u_hist_bank3}
set south_row {u_history.u_hist_bank4 u_history.u_hist_bank5 u_interp.u_coef_ram1 u_history.u_hist_bank6 u_history.u_hist_bank7}

proc find_macro {unit} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "$unit.*u_macro" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macros: [llength $found] macros match $unit"
  }
  return [lindex $found 0]
}

set master [[find_macro [lindex $north_row 0]] getMaster]
set width  [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]

# Rows: the north top edge is at least 40 um below the core edge, the south
# bottom edge at least 40 um above it
set north_top [expr {floor(($core_ury - $outer_channel - $edge_offset) / $cell_grid) * $cell_grid + $edge_offset}]
set north_y   [expr {$north_top - $height}]
set south_top [expr {ceil(($core_lly + $outer_channel + $height - $edge_offset) / $cell_grid) * $cell_grid + $edge_offset}]
set south_y   [expr {$south_top - $height}]

# Columns from the east, each on the site grid
set column_x [list [expr {floor(($core_urx - $east_channel - $width) / $site_width) * $site_width}]]
for {set column 1} {$column < 5} {incr column} {
  set east_x [lindex $column_x 0]
  set column_x [linsert $column_x 0 [expr {floor(($east_x - $column_channel - $width) / $site_width) * $site_width}]]
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# MX is FS in DEF: the north row turns its top edge, port 1, to the south
foreach row [list $north_row $south_row] y [list $north_y $south_y] orientation {MX R0} {
  foreach unit $row x $column_x {
    set inst [find_macro $unit]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts [format "macros: %-36s %9.3f %9.3f %s" [$inst getName] $x $y $orientation]
  }
}

# ----------------------------------------------------------------------------
# Soft blockages
# ----------------------------------------------------------------------------

# Logic in the channels between columns crowds their mouths at global
# routing, so the placer is kept out of them; repair buffers may still go in.
set mouth 20.0
foreach y [list $north_y $south_y] {
  for {set column 0} {$column < 4} {incr column} {
    set x1 [expr {[lindex $column_x $column] + $width}]
    set x2 [lindex $column_x [expr {$column + 1}]]
    set blockage [odb::dbBlockage_create $block \
      [expr {round($x1 * $dbu)}] [expr {round(($y - $mouth) * $dbu)}] \
      [expr {round($x2 * $dbu)}] [expr {round(($y + $height + $mouth) * $dbu)}]]
    $blockage setSoft
  }
}

# A short front end packs the AHB registers against the west corners of the
# central channel, where the wires into the channel turn. Where
# MACRO_WEST_MOUTH gives a depth and a reach, the placer is kept out of
# those corners too.
if {[info exists ::env(MACRO_WEST_MOUTH)]} {
  lassign $::env(MACRO_WEST_MOUTH) depth reach
  set x2 [lindex $column_x 0]
  set x1 [expr {$x2 - $depth}]
  foreach y [list $north_y $south_top] {
    set blockage [odb::dbBlockage_create $block \
      [expr {round($x1 * $dbu)}] [expr {round(($y - $reach) * $dbu)}] \
      [expr {round($x2 * $dbu)}] [expr {round(($y + $reach) * $dbu)}]]
    $blockage setSoft
  }
}

# The east channel's ends at the central channel, and the outer corners of
# the first column, can be kept free the same way: MACRO_EAST_MOUTH gives a
# depth from the last column's east edge and a reach about each inner row
# edge, MACRO_WEST_OUTER a depth west of the first column and a reach
# inward from each outer row edge.
if {[info exists ::env(MACRO_EAST_MOUTH)]} {
  lassign $::env(MACRO_EAST_MOUTH) depth reach
  set x1 [expr {[lindex $column_x 4] + $width}]
  set x2 [expr {$x1 + $depth}]
  foreach y [list $north_y $south_top] {
    set blockage [odb::dbBlockage_create $block \
      [expr {round($x1 * $dbu)}] [expr {round(($y - $reach) * $dbu)}] \
      [expr {round($x2 * $dbu)}] [expr {round(($y + $reach) * $dbu)}]]
    $blockage setSoft
  }
}
if {[info exists ::env(MACRO_WEST_OUTER)]} {
  lassign $::env(MACRO_WEST_OUTER) depth reach
  set x2 [lindex $column_x 0]
  set x1 [expr {$x2 - $depth}]
  foreach {y1 y2} [list [expr {$north_top - $reach}] $core_ury $core_lly [expr {$south_y + $reach}]] {
    set blockage [odb::dbBlockage_create $block \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
      [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
    $blockage setSoft
  }
}
