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
