# ============================================================================
# fast.mk
# Layout settings of the 100 MHz OCT grade
# ============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Release 2.0's core, taken as given so that the grade drops into the same
# slot. Utilization follows from the netlist; CORE_UTILIZATION is read by
# the flow but replaced by the given width.
export CORE_UTILIZATION       = 65
export CORE_HEIGHT            = 1104.32
export CORE_WIDTH             = 3064.06

export MACRO_WEST_MOUTH       = 40 20

# Pins exactly as release 2.0 has them, read from its placed DEF, because
# the pin placer follows the netlist and would move pins that the chip
# has already wired
export FOOTPRINT_TCL          = $(DESIGN_DIR)/pins_given.tcl
export PIN_SOURCE_DEF         = $(WORK_HOME)/results/sky130hd/antigua_rsmp/compact/3_place.def

# ----------------------------------------------------------------------------
# ADC input padding
# ----------------------------------------------------------------------------

# Each ADC input reaches its capture register through a fixed chain that
# must outlast the clock insertion at every corner for hold and stay under
# 5.3 ns at ss for setup. clkdlybuf4s50_1 scales from ss to ff by 2.56,
# as the clock tree does (2.60), so the window holds at every corner. The
# chain is inserted after the scan swap and kept from the flow's repairs.
export POST_FLOORPLAN_TCL     = $(DESIGN_DIR)/floorplan_fast.tcl
export ADC_PADDING_CELLS      = sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkdlybuf4s50_1 \
                                sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkdlybuf4s50_1 \
                                sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkdlybuf4s18_1

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

export SPARE_CONTROL          = u_ahb.*
export SPARE_CONTROL_AIM      = 125
export SPARE_BUFFER           = sky130_fd_sc_hd__buf_8

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

export CTS_TRUNK_X            = 20 1550
export CTS_GATE_LINE_X        = 393

# ----------------------------------------------------------------------------
# Timing ECO
# ----------------------------------------------------------------------------

# The interpolator's gated branches are balanced with the sign-off's
# parasitics: a branch whose registers capture a path under 0.5 ns at ss
# gets a cell ahead of its gate where the paths it launches can give the
# time, the latest sink and every scene's slack permitting
export ECO_GATE_BALANCE       = u_interp.* 0.5
