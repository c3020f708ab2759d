# ============================================================================
# config.mk
# Layout settings of antigua_rsmp
# ============================================================================

export DESIGN_NAME            = antigua_rsmp
export PLATFORM               = sky130hd

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# Run-time copies of the SRAM views, with antenna gate area and without the
# 0.04 ns pin slew limit, are written to WORK_HOME before the floorplan
export ADDITIONAL_LEFS        = $(WORK_HOME)/sram/sky130_sram_1kbyte_1rw1r_32x256_8.lef
export ADDITIONAL_LIBS        = $(WORK_HOME)/sram/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
export ADDITIONAL_GDS         = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds

# The SRAM has a typical view only, so both corners read it
export CORNERS                = slow fast
export SLOW_LIB_FILES         = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
                                $(ADDITIONAL_LIBS)
export FAST_LIB_FILES         = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib \
                                $(ADDITIONAL_LIBS)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

export CORE_UTILIZATION       = 45
export CORE_ASPECT_RATIO      = 0.25
export CORE_MARGIN            = 10
export MACRO_PLACE_HALO       = 10 10

export PRE_FLOORPLAN_TCL      = $(DESIGN_DIR)/floorplan.tcl
export FOOTPRINT_TCL          = $(DESIGN_DIR)/pins.tcl
export POST_FLOORPLAN_TCL     = $(DESIGN_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL    = $(DESIGN_DIR)/macros.tcl
export TAPCELL_TCL            = $(DESIGN_DIR)/tapcell.tcl
export PDN_TCL                = $(DESIGN_DIR)/pdn.tcl

export MIN_ROUTING_LAYER      = met1
export MAX_ROUTING_LAYER      = met4
export MIN_CLK_ROUTING_LAYER  = met3
export TIE_SEPARATION         = 5

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY          = 0.45
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

export PRE_GLOBAL_PLACE_TCL   = $(DESIGN_DIR)/regions.tcl
export PRE_DETAIL_PLACE_TCL   = $(DESIGN_DIR)/padding.tcl

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# The pins are placed with the floorplan, so the flow skips its placement
# without pins, and the chains are stitched after the first real one
export POST_GLOBAL_PLACE_TCL  = $(DESIGN_DIR)/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------

export CTS_BUF_LIST           = sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN      = 0.1
export SETUP_SLACK_MARGIN     = 0.0

export PRE_CTS_TCL            = $(DESIGN_DIR)/padding.tcl
export POST_CTS_TCL           = $(DESIGN_DIR)/cts.tcl

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL   = $(DESIGN_DIR)/route.tcl
