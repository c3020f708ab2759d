# ============================================================================
# environment.sdc
# Drivers, loads, derates and slew limit, second SRAM
# ============================================================================

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a view for each corner, so it takes the cells' derates
# like any other instance

# ----------------------------------------------------------------------------
# Slew
# ----------------------------------------------------------------------------

# The SRAM view limits its address and mask pins to 0.04 ns, which no cell
# meets at ss. Layout reads a copy of the view without that limit, and this
# bound holds every net instead, those pins included.
set_max_transition 0.75 [current_design]
