# ============================================================================
# lowpower.mk
# Layout settings of the power grade
# ============================================================================

# Release 3.0's outline, pins, ADC padding, spares, trunk and ECO settings
include $(dir $(lastword $(MAKEFILE_LIST)))fast.mk

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Each macro port's clock gate is placed beside the macro's clock pin, so
# that the gated net is a few microns long. The gate stands PORT_GATE_GAP
# outside the macro edge, clear of its halo.
export PRE_GLOBAL_PLACE_TCL   = $(DESIGN_DIR)/port_gates.tcl
export PORT_GATE_GAP          = 12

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
