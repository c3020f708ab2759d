# ============================================================================
# lowpower.mk
# Layout settings of the power grade
# ============================================================================

# Release 3.0's outline, pins, ADC padding, spares, trunk and ECO settings
include $(dir $(lastword $(MAKEFILE_LIST)))fast.mk

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The feed of the first column's outer port gates climbs past the west
# edge of the north row, where two gcell edges overflowed by one track
# just above the corner blockage (365 to 386 um, 690 to 704 um). The
# placer is kept out 40 um to either side of the row edges there.
export MACRO_WEST_MOUTH       = 40 40

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Each macro port's clock gate is placed beside the macro's clock pin, so
# that the gated net is a few microns long. The gate stands PORT_GATE_GAP
# outside the macro edge, clear of its halo. The netlist's sdlclkp_1 gave
# the macro pin 0.159 ns of slew at tt in the first trial, over the
# 0.150 ns limit, so the gate is swapped to the next size.
export PRE_GLOBAL_PLACE_TCL   = $(DESIGN_DIR)/port_gates.tcl
export PORT_GATE_GAP          = 12
export PORT_GATE_CELL         = sky130_fd_sc_hd__sdlclkp_2

# ----------------------------------------------------------------------------
# Clock tree and power recovery
# ----------------------------------------------------------------------------

# After the repair, cells on paths with slack are downsized down to a floor
# of 0.15 ns of setup slack at ss, by the placement estimate. A downsized
# cell's output slew stays within 0.5 ns, well inside the 0.75 ns limit,
# so that routing does not push it over.
export POST_CTS_TCL           = $(DESIGN_DIR)/cts_lowpower.tcl
export POWER_RECOVERY_FLOOR   = 0.15
export POWER_RECOVERY_SLEW    = 0.5

# The tree builder's leaf buffers were clkbuf_16, about half of the clock
# tree's power in release 3.0. With clkbuf_8 at most, the trial tree's
# skew stayed at 0.43 ns and its latest sink moved by 15 ps, for 0.2 mW.
export CTS_BUF_LIST           = sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8
