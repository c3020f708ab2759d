# ============================================================================
# events.mk
# Layout settings of release 5.2 on release 5.0's floorplan
# ============================================================================

# Release 5.0's floorplan, placement, tree, routing and ECO settings
include $(dir $(lastword $(MAKEFILE_LIST)))altmem.mk

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The first placement left 224 cells over the macros, 17 of them control
# cells. The legalizer put the coefficient read register core_rdata[16],
# 123 um inside the first north history macro, in the channel beside it,
# with no free point for a spare cluster within the 100 um aim, and the
# spare step stopped. Cells over a macro are moved out of the blocked area
# before the chains are stitched, each to the side nearest its nets.
export POST_GLOBAL_PLACE_TCL  = $(DESIGN_DIR)/place_events.tcl

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# The east channel's mouth above the last south macro, beside its feed
# bars, overflowed one gcell edge by one track over the reserve in two of
# the trials (capacity 12 or 13), each time after a small change of the
# placement, while the others routed with none. One such edge may pass,
# and the detailed router's violation count decides.
export GRT_OVER_RESERVE       = 1

# ----------------------------------------------------------------------------
# Timing ECO
# ----------------------------------------------------------------------------

# The ECO swaps one hclk delay cell and routes its net again. In the first
# run that route crossed one gcell edge west of the first north macro, at
# its feed bars, one track over the reserved capacity with free tracks
# left, and the stage stopped. Here the detailed router's violation count
# decides instead, as in release 5.1's ECO.
export ECO_OVER_RESERVE       = 1

# The first sign-off found 29 pins over the 0.75 ns slew limit at ss, on
# three scan_en nets driven by small inverters from placement's repair
# (1.10, 1.01 and 0.80 ns). The timer gives a net that case analysis holds
# no slew, so the ECO's repair passed them by. It now repairs with scan_en
# set free in oct.
export ECO_REPAIR_HELD        = oct scan_en 0
