# ============================================================================
# detail_place.tcl
# Tie padding and spare cells before legalization
# ============================================================================

source [file join [file dirname [info script]] padding.tcl]
source [file join [file dirname [info script]] spares.tcl]

# ----------------------------------------------------------------------------
# scan_en port buffer
# ----------------------------------------------------------------------------

# Rebuffering in timing-driven placement can hang a flop's SCE straight on
# the scan_en port net beside the tree's first cell. A buffer at the pin
# then takes every load, so the port drives one cell as at every other
# input.
set block    [ord::get_db_block]
set port_net [[$block findBTerm scan_en] getNet]
set direct   0
foreach iterm [$port_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {![regexp {__(buf|inv)_} [$master getName]]} {
    incr direct
  }
}
if {$direct > 0 || [llength [$port_net getITerms]] > 1} {
  set pin_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
  set dbu     [$block getDefUnits]
  insert_buffer -net scan_en -buffer_cell sky130_fd_sc_hd__buf_6 \
    -location [list [expr {[$pin_box xCenter] / double($dbu)}] [expr {[$pin_box yMax] / double($dbu) + 5.0}]] \
    -buffer_name scan_en_port -net_name scan_en_buffered
  puts "detail_place: scan_en buffered at its pin, $direct other cells moved off the port net"
}
