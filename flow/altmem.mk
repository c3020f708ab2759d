# ============================================================================
# altmem.mk
# Layout settings of release 5.0 on the second SRAM
# ============================================================================

# Release 4.0's port gates, padding, spares, trunk, recovery and ECO settings
include $(dir $(lastword $(MAKEFILE_LIST)))lowpower.mk

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# Run-time views derived from the kit's files by altmem_views.py. The slow
# corner reads the slow-process view scaled to the cells' ss delay, the
# fast corner the fast-process view.
export ALTMEM_VIEWS           = $(WORK_HOME)/sram_altmem
export ADDITIONAL_LEFS        = $(ALTMEM_VIEWS)/sram_1rw1r_32_256_8_sky130.lef
export ADDITIONAL_LIBS        = $(ALTMEM_VIEWS)/sram_1rw1r_32_256_8_sky130_typical.lib
export ADDITIONAL_GDS         = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sram_1rw1r_32_256_8_sky130.gds

export SLOW_LIB_FILES         = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
                                $(ALTMEM_VIEWS)/sram_1rw1r_32_256_8_sky130_slow.lib
export FAST_LIB_FILES         = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib \
                                $(ALTMEM_VIEWS)/sram_1rw1r_32_256_8_sky130_fast.lib

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Release 2.0's macro field with the new macro's GDS extent (377.10 x
# 447.14 um): 375.16 um of front end, five columns with 60 um between them
# and 50 um to the east edge give 2550.70 um. 443 rows keep the 40 um outer
# channels and a central channel of about 222 um.
export CORE_HEIGHT            = 1204.96
export CORE_WIDTH             = 2550.70

# The first trial overflowed ten gcell edges by one to three tracks where
# the east channel meets the central channel above the last south macro
# (2511 to 2571 um, 497 to 511 um), and one at the outer corner of the
# first north macro beside its feed bars (380 to 386 um, 1166 to 1173 um).
# The placer is kept out of both kinds of corner. With the spare clusters
# at 100 um the outer corner overflowed again by one track (capacity 6,
# usage 7), so the front end keeps 40 um clear of it, 40 um down the row.
export MACRO_EAST_MOUTH       = 50 12
export MACRO_WEST_OUTER       = 40 40

# Release 2.0's pins, north and south at the same x and west and east
# moved up by half the added height
export FOOTPRINT_TCL          = $(DESIGN_DIR)/pins_moved.tcl
export PIN_SOURCE_DEF         = $(WORK_HOME)/results/sky130hd/antigua_rsmp/compact/3_place.def

# The macro's supply is joined at the met3 lines that end on its side
# edges, through met4 bars in the halo
export PDN_TCL                = $(DESIGN_DIR)/pdn_altmem.tcl
export POST_PDN_TCL           = $(DESIGN_DIR)/macro_feed.tcl
export MACRO_FEED_LINES       = $(ALTMEM_VIEWS)/feed_lines.txt
# Gap to the macro edge, width of each bar and space between the two (um)
export MACRO_FEED_BARS        = 1.2 1.6 0.8

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# With the corners kept free one gcell edge still overflowed by a track, in
# the die margin beside the output pins (2560 to 2571 um, 504 to 511 um):
# placement had put the out_data port buffers below the first pin, at 481
# to 509 um, so that their wires ran down the margin. After the chains are
# stitched each buffer is moved beside its own pin.
export POST_GLOBAL_PLACE_TCL  = $(DESIGN_DIR)/place_altmem.tcl

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL   = $(DESIGN_DIR)/route_altmem.tcl

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# With release 4.0's aim of 125 um, legalization moved the gate that
# combines the clock mux's two mode flags for the STATUS synchronizer
# (an and2_4 beside the mux at the west edge) 50 um further, to 175 um
# from its cluster in the placed layout. The clusters over the control
# logic aim at 100 um here.
export SPARE_CONTROL_AIM      = 100

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The second trunk inverter stays halfway along the shorter core
export CTS_TRUNK_X            = 20 1290

# ----------------------------------------------------------------------------
# Timing ECO
# ----------------------------------------------------------------------------

# The first sign-off found 19 pins over the 0.75 ns slew limit at ss on
# two scan_en nets in the central channel (1.09 and 0.78 ns), each driven
# by a small inverter up to 200 um from its loads, so the ECO repairs slew
# and load with the sign-off's parasitics before timing
export ECO_REPAIR_DESIGN      = 1
