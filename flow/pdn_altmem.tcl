# ============================================================================
# pdn_altmem.tcl
# Power grid with side feeds into the second SRAM
# ============================================================================

# ----------------------------------------------------------------------------
# Global connections
# ----------------------------------------------------------------------------

# The SRAM's supply pins are vdd and gnd
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VPB$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^vdd$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VNB$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^gnd$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Room for the SRAM feed bars
# ----------------------------------------------------------------------------

# Two met4 bars stand in the halo beside each side edge of every SRAM.
# The core's met4 straps are kept out of that strip until the bars are
# drawn after the grid, which removes these blockages again.
lassign $::env(MACRO_FEED_BARS) bar_gap bar_width bar_space
set block  [ord::get_db_block]
set dbu    [$block getDefUnits]
set met4   [[ord::get_db_tech] findLayer met4]
set strip  [expr {round(($bar_gap + 2 * $bar_width + $bar_space + 0.3) * $dbu)}]
set reach  [expr {round(1.0 * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach {x1 x2} [list [expr {[$box xMin] - $strip}] [$box xMin] [$box xMax] [expr {[$box xMax] + $strip}]] {
    odb::dbObstruction_create $block $met4 $x1 [expr {[$box yMin] - $reach}] $x2 [expr {[$box yMax] + $reach}]
  }
}

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# met5 straps are the block's supply pins and meet the chip straps. They
# run on over the SRAMs, whose LEF blocks met1 to met4 only.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.60 -pitch 54.28 -offset 13.57
add_pdn_stripe -grid core -layer met5 -width 3.20 -pitch 27.20 -offset 13.60
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}
