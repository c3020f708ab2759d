# ============================================================================
# compact.mk
# Layout settings of the compact derivative
# ============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Same row height as release 1.0, so that the block drops into the same
# row; the width follows from 65% of the netlist and macro area
export CORE_UTILIZATION       = 65
export CORE_HEIGHT            = 1104.32

# The AHB registers packed into the west corners of the central channel and
# overflowed a routing cell there, so the corners are kept free 40 um deep
# and 20 um to either side of the row edge
export MACRO_WEST_MOUTH       = 40 20

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Every control register and the gate that drives it lies within 150 um of
# a cluster; the clusters there aim at 125 um to leave room for
# cluster's width and its legalization
export SPARE_CONTROL          = u_ahb.*
export SPARE_CONTROL_AIM      = 125
export SPARE_BUFFER           = sky130_fd_sc_hd__buf_8

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Two trunk inverters for a core of 3.06 mm, one at the mux and one halfway
# to the east end. The gate lines start at the west edge of the macro field.
export CTS_TRUNK_X            = 20 1550
export CTS_GATE_LINE_X        = 393
