# ============================================================================
# pins.tcl
# Port placement by edge
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set die_width  [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set middle_y   [expr {$die_height / 2}]

# The AHB slave and the reset and scan logic sit in the front end below their
# pins, west of the macro field: five SRAMs, four 60 um channels between them
# and 50 um to the east core edge.
set sram        [[ord::get_db] findMaster sky130_sram_1kbyte_1rw1r_32x256_8]
set sram_width  [expr {double([$sram getWidth]) / $dbu}]
set front_end_x [expr {double([$core xMax]) / $dbu - 50.0 - 5 * $sram_width - 4 * 60.0}]

proc ports {pattern} {
  set names {}
  foreach term [[ord::get_db_block] getBTerms] {
    set name [$term getName]
    if {[$term getSigType] ni {SIGNAL CLOCK}} continue
    if {[string match $pattern $name]} {
      lappend names $name
    }
  }
  return $names
}

# ----------------------------------------------------------------------------
# Clock pins
# ----------------------------------------------------------------------------

# The clock mux sits between these two at mid-height on the west edge
place_pin -pin_name clk_oct -layer met3 -location [list 0 [expr {$middle_y + 2.72}]] -force_to_die_boundary
place_pin -pin_name clk_lid -layer met3 -location [list 0 [expr {$middle_y - 2.72}]] -force_to_die_boundary
place_pin -pin_name out_clk -layer met3 -location [list $die_width $middle_y] -force_to_die_boundary

# ----------------------------------------------------------------------------
# West: ADC
# ----------------------------------------------------------------------------

set adc_low  [expr {$middle_y - 150.0}]
set adc_high [expr {$middle_y + 150.0}]
set_io_pin_constraint -region left:$adc_low-$adc_high -pin_names [ports adc_*]

# ----------------------------------------------------------------------------
# East: output stream
# ----------------------------------------------------------------------------

# Between the macro rows, where the output registers sit
set out_low  [expr {$middle_y - 100.0}]
set out_high [expr {$middle_y + 100.0}]
set_io_pin_constraint -region right:$out_low-$out_high \
  -pin_names [concat [ports out_data*] out_valid out_sweep_end]

# ----------------------------------------------------------------------------
# North: AHB
# ----------------------------------------------------------------------------

set ahb_ports {}
foreach name [ports h*] {
  if {$name ne "hresetn"} {
    lappend ahb_ports $name
  }
}
set_io_pin_constraint -region top:0-$front_end_x -pin_names $ahb_ports

# ----------------------------------------------------------------------------
# South: resets and scan
# ----------------------------------------------------------------------------

set_io_pin_constraint -region bottom:0-$front_end_x \
  -pin_names [concat rst_n hresetn [ports scan_*]]

# ----------------------------------------------------------------------------
# Placement on met2 and met3
# ----------------------------------------------------------------------------

place_pins -hor_layers met3 -ver_layers met2 \
  -corner_avoidance 20 -min_distance 4 -min_distance_in_tracks
