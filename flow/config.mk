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
export PRE_DETAIL_PLACE_TCL   = $(DESIGN_DIR)/detail_place.tcl

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# The pins are placed with the floorplan, so the flow skips its placement
# without pins, and the chains are stitched after the first real one
export POST_GLOBAL_PLACE_TCL  = $(DESIGN_DIR)/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------

# The trunk runs along the centre line with an inverter at each x, and each
# vertical slice gets a tap on it. The clock gates hang on lines of their
# own from the end of the first segment, each with a branch of its own.
export CTS_TRUNK_X            = 20 1750 3400
export CTS_TRUNK_CELL         = sky130_fd_sc_hd__clkinv_16
export CTS_TAP_PITCH          = 400
export CTS_TAP_CELLS          = sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkinv_8
export CTS_GATE_LINE_X        = 1750
export CTS_GATE_LINES         = 2
export CTS_GATE_LINE_SPACING  = 13.6
export CTS_GATE_CELL          = sky130_fd_sc_hd__sdlclkp_4
export CTS_GATE_CELLS         = sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkinv_8
export CTS_GATE_CLUSTER       = 16 200
export CTS_PORT_BUFFER        = sky130_fd_sc_hd__clkbuf_8
export CTS_SCAN_BUFFER        = sky130_fd_sc_hd__clkbuf_16

# The tree builder fills in below the taps
export CTS_BUF_LIST           = sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
export CTS_CLUSTER_SIZE       = 20
export CTS_CLUSTER_DIAMETER   = 300
export CTS_MAX_SLEW           = 0.13

# Early branches are delayed into a window below the latest sink at ss
export CTS_BALANCE_WINDOW     = 0.4
export CTS_BALANCE_CELLS      = sky130_fd_sc_hd__clkdlybuf4s25_1 0.60 \
                                sky130_fd_sc_hd__clkdlybuf4s15_1 0.45 \
                                sky130_fd_sc_hd__clkbuf_2        0.22

# The hclk tree is delayed after its mux to meet the core tree in shift. It
# is aimed 0.1 ns ahead, which extraction of the core's scan_clk wires
# takes back.
export CTS_HCLK_CELLS         = sky130_fd_sc_hd__clkdlybuf4s50_1 0.80 \
                                sky130_fd_sc_hd__clkdlybuf4s25_1 0.45 \
                                sky130_fd_sc_hd__clkbuf_2        0.22 \
                                sky130_fd_sc_hd__clkbuf_1        0.15
export CTS_HCLK_LEAD          = 0.10

# Repair after the tree times every sign-off mode, each from its own SDC
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_REPAIR_MODES       = oct lidar shift capture
# The ECO stage closes hold with the sign-off's parasitics, so the repair
# here keeps only a small margin for the estimate
export HOLD_SLACK_MARGIN      = 0.05
# The worst oct paths end in ripple adders whose last stages were left at
# fa_1 with positive slack, so setup is repaired to a margin that upsizes
# them
export SETUP_SLACK_MARGIN     = 0.3

export PRE_CTS_TCL            = $(DESIGN_DIR)/clock_trunk.tcl
export POST_CTS_TCL           = $(DESIGN_DIR)/cts.tcl

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL   = $(DESIGN_DIR)/route.tcl
export POST_GLOBAL_ROUTE_TCL  = $(DESIGN_DIR)/route_antennas.tcl

# The hook repairs antennas on the global routes with a margin, in place of
# the stock repair without one
export SKIP_ANTENNA_REPAIR    = 1
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------

export USE_FILL               = 1
export PRE_FINAL_REPORT_TCL   = $(DESIGN_DIR)/final_names.tcl
