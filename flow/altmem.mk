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
# Clock tree
# ----------------------------------------------------------------------------

# The second trunk inverter stays halfway along the shorter core
export CTS_TRUNK_X            = 20 1290
