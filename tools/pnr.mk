# ============================================================================
# pnr.mk
# Layout stages, checks and reports with laypnr
# ============================================================================

PNR_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME   ?= /opt/orfs/flow
PNR_EXE     ?= /usr/local/bin/laypnr
PNR_NETLIST ?= $(PNR_ROOT)/build/synth/antigua_rsmp.v
PNR_WORK    ?= $(PNR_ROOT)/build/flow
PNR_CORES   ?= 6
PNR_VARIANT ?= base
PNR_CONFIG  ?= $(PNR_ROOT)/flow/config.mk

# Stamps of a variant other than the base carry its name
PNR_STAMP    = $(if $(filter base,$(PNR_VARIANT)),,_$(PNR_VARIANT))

# Mode SDCs: the first one drives the flow, every one is reported
PNR_MODES     ?= oct lidar
PNR_SDC_DIR   ?= $(PNR_ROOT)/constraints
PNR_SDC_FILES  = $(foreach mode,$(PNR_MODES),$(PNR_SDC_DIR)/$(mode).sdc)

PNR_RESULTS  = $(PNR_WORK)/results/sky130hd/antigua_rsmp/$(PNR_VARIANT)
PNR_REPORTS  = $(PNR_WORK)/reports/sky130hd/antigua_rsmp/$(PNR_VARIANT)
PNR_SRAM     = $(PNR_WORK)/sram/sky130_sram_1kbyte_1rw1r_32x256_8.lef

PNR_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PNR_CONFIG) \
  WORK_HOME=$(PNR_WORK) \
  FLOW_VARIANT=$(PNR_VARIANT) \
  OPENROAD_EXE=$(PNR_EXE) \
  NUM_CORES=$(PNR_CORES) \
  SYNTH_NETLIST_FILES=$(PNR_NETLIST) \
  MODE_SDC_FILES="$(PNR_SDC_FILES)"

PNR_HOOKS_FLOORPLAN = $(sort $(PNR_ROOT)/flow/config.mk $(PNR_CONFIG)) \
                      $(addprefix $(PNR_ROOT)/flow/,floorplan.tcl pins.tcl scan_swap.tcl macros.tcl tapcell.tcl pdn.tcl) \
                      $(PNR_HOOKS_FLOORPLAN_EXTRA)
PNR_HOOKS_PLACE     = $(addprefix $(PNR_ROOT)/flow/,regions.tcl scan_stitch.tcl padding.tcl detail_place.tcl spares.tcl) \
                      $(PNR_HOOKS_PLACE_EXTRA)
PNR_HOOKS_CTS       = $(addprefix $(PNR_ROOT)/flow/,padding.tcl clock_trunk.tcl clock_balance.tcl clock_hclk.tcl cts.tcl) \
                      $(PNR_HOOKS_CTS_EXTRA)

.PHONY: floorplan place place-check cts-trial pnr-clean

floorplan: $(PNR_RESULTS)/2_floorplan.odb
place: $(PNR_REPORTS)/place_$(firstword $(PNR_MODES)).rpt
place-check: $(PNR_REPORTS)/check_placed.ok
cts-trial: $(PNR_REPORTS)/cts_trial.rpt

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# The run-time SRAM views. A level on another macro names its own script,
# which takes the same output folder.
PNR_SRAM_VIEWS ?= tclsh $(PNR_ROOT)/flow/sram_views.tcl
PNR_SRAM_INPUT ?= $(PNR_ROOT)/flow/sram_views.tcl

$(PNR_SRAM): $(PNR_SRAM_INPUT)
	$(PNR_SRAM_VIEWS) $(dir $@)

# The netlist is taken as it is; the flow's own synthesis never runs.
# The SDC is sourced from its folder so that its own sources resolve.
$(PNR_RESULTS)/1_synth.odb: $(call content,pnr_netlist$(PNR_STAMP),$(PNR_NETLIST) $(PNR_SDC_FILES)) $(PNR_SRAM)
	mkdir -p $(PNR_RESULTS)
	cp $(PNR_NETLIST) $(PNR_RESULTS)/1_2_yosys.v
	echo "source $(firstword $(PNR_SDC_FILES))" > $(PNR_RESULTS)/1_2_yosys.sdc
	$(PNR_FLOW) do-1_synth

# ----------------------------------------------------------------------------
# Stages, each restarted from its own database
# ----------------------------------------------------------------------------

$(PNR_RESULTS)/2_floorplan.odb: $(PNR_RESULTS)/1_synth.odb $(call content,pnr_floorplan$(PNR_STAMP),$(PNR_HOOKS_FLOORPLAN))
	$(PNR_FLOW) do-floorplan

$(PNR_RESULTS)/3_place.odb: $(PNR_RESULTS)/2_floorplan.odb $(call content,pnr_place$(PNR_STAMP),$(PNR_HOOKS_PLACE))
	$(PNR_FLOW) do-place

# The repair after the tree reads every mode's SDC
$(PNR_RESULTS)/4_cts.odb: $(PNR_RESULTS)/3_place.odb $(call content,pnr_cts$(PNR_STAMP),$(PNR_HOOKS_CTS) $(wildcard $(PNR_SDC_DIR)/*.sdc))
	$(PNR_FLOW) do-cts

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

$(PNR_REPORTS)/place_$(firstword $(PNR_MODES)).rpt: $(PNR_RESULTS)/3_place.odb \
    $(PNR_ROOT)/flow/report_place.tcl $(PNR_ROOT)/flow/route.tcl $(PNR_ROOT)/flow/image.tcl
	for mode in $(PNR_MODES); do \
	  $(PNR_FLOW) run RUN_SCRIPT=$(PNR_ROOT)/flow/report_place.tcl RUN_LOG_NAME_STEM=3_report_$$mode \
	    REPORT_MODE=$$mode REPORT_SDC=$(PNR_SDC_DIR)/$$mode.sdc || exit 1; \
	done
	$(call pnr_image,3_place)

$(PNR_REPORTS)/cts_trial.rpt: $(PNR_RESULTS)/4_cts.odb $(PNR_ROOT)/flow/report_cts.tcl
	rm -f $(PNR_REPORTS)/cts_sinks_*.txt
	for mode in $(PNR_MODES); do \
	  $(PNR_FLOW) run RUN_SCRIPT=$(PNR_ROOT)/flow/report_cts.tcl RUN_LOG_NAME_STEM=4_report_$$mode \
	    REPORT_MODE=$$mode REPORT_SDC=$(PNR_SDC_DIR)/$$mode.sdc || exit 1; \
	done
	cat $(foreach mode,$(PNR_MODES),$(PNR_REPORTS)/cts_trial_$(mode).rpt) > $@

# The picture is drawn by OpenROAD, which reads the DEF that the report
# wrote, because it cannot read the router's own database
define pnr_image
	QT_QPA_PLATFORM=offscreen $(PNR_FLOW) run OPENROAD_EXE=$(shell command -v openroad) \
	  RUN_SCRIPT=$(PNR_ROOT)/flow/image.tcl RUN_LOG_NAME_STEM=image_$(1) IMAGE_STAGE=$(1) \
	  $(if $(2),FLOW_VARIANT=$(2))
endef

# The routed picture of the final layout, as the README shows it
.PHONY: layout-image

layout-image:
	$(call pnr_image,6_final,$(FINAL_VARIANT))
	@echo "picture in $(PNR_WORK)/reports/sky130hd/antigua_rsmp/$(FINAL_VARIANT)/6_final.png"

pnr-clean:
	rm -rf $(PNR_WORK)

# ----------------------------------------------------------------------------
# Placement checks
# ----------------------------------------------------------------------------

# Stops on a constraint that matches nothing, an unconstrained endpoint, an
# illegal macro or an unconnected supply, in each functional mode.
$(PNR_REPORTS)/check_placed.ok: $(PNR_RESULTS)/3_place.odb $(PNR_ROOT)/flow/check_placed.tcl $(PNR_SDC_FILES)
	rm -f $@
	for mode in $(PNR_MODES); do \
	  $(PNR_FLOW) run RUN_SCRIPT=$(PNR_ROOT)/flow/check_placed.tcl RUN_LOG_NAME_STEM=3_check_$$mode \
	    CHECK_SDC=$(PNR_SDC_DIR)/$$mode.sdc || exit 1; \
	done
	touch $@

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# clk_core in each mode at each corner, from the tree stage's database. Each
# mode after the first is compared with the first for the legs. A report
# over a limit stays as .part and stops the make.
PNR_CLOCK_CORNERS = ss tt ff
PNR_CLOCK_LIB_ss  = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
PNR_CLOCK_LIB_tt  = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
PNR_CLOCK_LIB_ff  = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
PNR_CLOCK_SRAM    = $(PNR_WORK)/sram/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
PNR_CLOCK_FIRST   = $(firstword $(PNR_MODES))

.PHONY: cts

cts: $(foreach corner,$(PNR_CLOCK_CORNERS),$(foreach mode,$(PNR_MODES),$(PNR_REPORTS)/clock_$(mode)_$(corner).rpt))

define pnr_clock_report
$(PNR_REPORTS)/clock_$(1)_$(2).rpt: $(PNR_RESULTS)/4_cts.odb $(PNR_ROOT)/scripts/clock_report.tcl $(PNR_SDC_DIR)/$(1).sdc \
    $(if $(filter-out $(PNR_CLOCK_FIRST),$(1)),$(PNR_REPORTS)/clock_$(PNR_CLOCK_FIRST)_$(2).rpt)
	CLOCK_DESIGN=$(PNR_RESULTS)/4_cts.odb \
	CLOCK_LIBERTY="$(PNR_CLOCK_LIB_$(2)) $(or $(PNR_CLOCK_SRAM_$(2)),$(PNR_CLOCK_SRAM))" \
	CLOCK_CORNER=$(2) \
	CLOCK_SDC=$(PNR_SDC_DIR)/$(1).sdc \
	CLOCK_RC=$(FLOW_HOME)/platforms/sky130hd/setRC.tcl \
	CLOCK_MODE=$(1) \
	CLOCK_REPORT=$$@.part \
	CLOCK_LISTING=$(PNR_REPORTS)/clock_$(1)_$(2).txt \
	CLOCK_OTHER=$(if $(filter-out $(PNR_CLOCK_FIRST),$(1)),$(PNR_REPORTS)/clock_$(PNR_CLOCK_FIRST)_$(2).txt) \
	$(PNR_EXE) -exit $(PNR_ROOT)/scripts/clock_report.tcl > $(PNR_REPORTS)/clock_$(1)_$(2).log 2>&1 \
	  || { grep -h "clock_report" $(PNR_REPORTS)/clock_$(1)_$(2).log; exit 1; }
	mv $$@.part $$@
endef

$(foreach corner,$(PNR_CLOCK_CORNERS),$(foreach mode,$(PNR_MODES),$(eval $(call pnr_clock_report,$(mode),$(corner)))))

# ----------------------------------------------------------------------------
# Routing and finishing
# ----------------------------------------------------------------------------

PNR_HOOKS_ROUTE = $(addprefix $(PNR_ROOT)/flow/,route.tcl route_antennas.tcl)
PNR_HOOKS_FINAL = $(addprefix $(PNR_ROOT)/flow/,final_names.tcl)
PNR_LAYERS      = $(PNR_WORK)/objects/sky130hd/antigua_rsmp/$(PNR_VARIANT)/final_layers.lyt

.PHONY: route gds layout

route: $(PNR_RESULTS)/5_route.odb
gds: $(PNR_RESULTS)/6_final.gds
layout: $(PNR_NETLIST) $(PNR_SRAM) $(PNR_RESULTS)/6_final.def $(PNR_RESULTS)/6_final.gds

$(PNR_RESULTS)/5_route.odb: $(PNR_RESULTS)/4_cts.odb $(call content,pnr_route$(PNR_STAMP),$(PNR_HOOKS_ROUTE))
	$(PNR_FLOW) do-route

# Fill, then the final database, DEF, netlist and parasitics
$(PNR_RESULTS)/6_final.def: $(PNR_RESULTS)/5_route.odb $(call content,pnr_final$(PNR_STAMP),$(PNR_HOOKS_FINAL))
	$(PNR_FLOW) do-finish

$(PNR_LAYERS): $(PNR_ROOT)/flow/final_layers.tcl
	tclsh $< $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt $@

# Streamed from the results folder, where the layer map finds its LEFs
$(PNR_RESULTS)/6_final.gds: $(PNR_RESULTS)/6_final.def $(PNR_LAYERS)
	$(PNR_FLOW) do-gds KLAYOUT_TECH_FILE=$(PNR_LAYERS)

# ----------------------------------------------------------------------------
# Clock report on the routed layout
# ----------------------------------------------------------------------------

# The same report on the final database, with the sign-off's extracted
# parasitics of each corner (CLOCK_SPEF_DIR, the parasitics folder of a
# sign-off run).
CLOCK_SPEF_DIR ?= $(PNR_ROOT)/build/signoff/antigua_rsmp/parasitics
CLOCK_RESULTS  ?= $(PNR_RESULTS)

PNR_CLOCK_NAME_ss = ss_100C_1v60
PNR_CLOCK_NAME_tt = tt_025C_1v80
PNR_CLOCK_NAME_ff = ff_n40C_1v95

.PHONY: clock-final

clock-final: $(foreach corner,$(PNR_CLOCK_CORNERS),$(foreach mode,$(PNR_MODES),$(PNR_REPORTS)/clock_final_$(mode)_$(corner).rpt))

define pnr_clock_final
$(PNR_REPORTS)/clock_final_$(1)_$(2).rpt: $(CLOCK_RESULTS)/6_final.odb $(PNR_ROOT)/scripts/clock_report.tcl $(PNR_SDC_DIR)/$(1).sdc \
    $(CLOCK_SPEF_DIR)/$(PNR_CLOCK_NAME_$(2)).spef
	CLOCK_DESIGN=$(CLOCK_RESULTS)/6_final.odb \
	CLOCK_LIBERTY="$(PNR_CLOCK_LIB_$(2)) $(or $(PNR_CLOCK_SRAM_$(2)),$(PNR_CLOCK_SRAM))" \
	CLOCK_CORNER=$(2) \
	CLOCK_SDC=$(PNR_SDC_DIR)/$(1).sdc \
	CLOCK_RC=$(FLOW_HOME)/platforms/sky130hd/setRC.tcl \
	CLOCK_SPEF=$(CLOCK_SPEF_DIR)/$(PNR_CLOCK_NAME_$(2)).spef \
	CLOCK_MODE=$(1) \
	CLOCK_REPORT=$$@.part \
	CLOCK_LISTING=$(PNR_REPORTS)/clock_final_$(1)_$(2).txt \
	CLOCK_OTHER=$(if $(filter-out $(PNR_CLOCK_FIRST),$(1)),$(PNR_REPORTS)/clock_final_$(PNR_CLOCK_FIRST)_$(2).txt) \
	$(PNR_EXE) -exit $(PNR_ROOT)/scripts/clock_report.tcl > $(PNR_REPORTS)/clock_final_$(1)_$(2).log 2>&1 \
	  || { grep -h "clock_report" $(PNR_REPORTS)/clock_final_$(1)_$(2).log; exit 1; }
	mv $$@.part $$@
endef

$(foreach corner,$(PNR_CLOCK_CORNERS),$(foreach mode,$(PNR_MODES),$(eval $(call pnr_clock_final,$(mode),$(corner)))))

# The class table of the tree stage, with the placement estimate
.PHONY: pnr-run-classes

pnr-run-classes: $(PNR_RESULTS)/4_cts.odb
	$(PNR_FLOW) run RUN_SCRIPT=$(PNR_ROOT)/flow/report_classes.tcl RUN_LOG_NAME_STEM=4_classes \
	  REPORT_MODE=$(firstword $(PNR_MODES)) REPORT_STAGE=4_cts REPORT_SDC=$(PNR_SDC_DIR)/$(firstword $(PNR_MODES)).sdc
