# ============================================================================
# pnr.mk
# Floorplan, placement and clock-tree trial with laypnr
# ============================================================================

PNR_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME   ?= /opt/orfs/flow
PNR_EXE     ?= /usr/local/bin/laypnr
PNR_NETLIST ?= $(PNR_ROOT)/build/synth/antigua_rsmp.v
PNR_WORK    ?= $(PNR_ROOT)/build/flow
PNR_CORES   ?= 6
PNR_VARIANT ?= base

# Mode SDCs: the first one drives the flow, every one is reported
PNR_MODES     ?= oct lidar
PNR_SDC_DIR   ?= $(PNR_ROOT)/constraints
PNR_SDC_FILES  = $(foreach mode,$(PNR_MODES),$(PNR_SDC_DIR)/$(mode).sdc)

PNR_RESULTS  = $(PNR_WORK)/results/sky130hd/antigua_rsmp/$(PNR_VARIANT)
PNR_REPORTS  = $(PNR_WORK)/reports/sky130hd/antigua_rsmp/$(PNR_VARIANT)
PNR_SRAM     = $(PNR_WORK)/sram/sky130_sram_1kbyte_1rw1r_32x256_8.lef

PNR_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PNR_ROOT)/flow/config.mk \
  WORK_HOME=$(PNR_WORK) \
  FLOW_VARIANT=$(PNR_VARIANT) \
  OPENROAD_EXE=$(PNR_EXE) \
  NUM_CORES=$(PNR_CORES) \
  SYNTH_NETLIST_FILES=$(PNR_NETLIST) \
  MODE_SDC_FILES="$(PNR_SDC_FILES)"

PNR_HOOKS_FLOORPLAN = $(addprefix $(PNR_ROOT)/flow/,config.mk floorplan.tcl pins.tcl scan_swap.tcl macros.tcl tapcell.tcl pdn.tcl)
PNR_HOOKS_PLACE     = $(addprefix $(PNR_ROOT)/flow/,regions.tcl padding.tcl)
PNR_HOOKS_CTS       = $(addprefix $(PNR_ROOT)/flow/,padding.tcl cts.tcl)

.PHONY: floorplan place place-check cts-trial pnr-clean

floorplan: $(PNR_RESULTS)/2_floorplan.odb
place: $(PNR_REPORTS)/place_$(firstword $(PNR_MODES)).rpt
place-check: $(PNR_REPORTS)/check_placed.ok
cts-trial: $(PNR_REPORTS)/cts_trial.rpt

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

$(PNR_SRAM): $(PNR_ROOT)/flow/sram_views.tcl
	tclsh $< $(dir $@)

# The netlist is taken as it is; the flow's own synthesis never runs.
# The SDC is sourced from its folder so that its own sources resolve.
$(PNR_RESULTS)/1_synth.odb: $(PNR_NETLIST) $(PNR_SDC_FILES) $(PNR_SRAM)
	mkdir -p $(PNR_RESULTS)
	cp $(PNR_NETLIST) $(PNR_RESULTS)/1_2_yosys.v
	echo "source $(firstword $(PNR_SDC_FILES))" > $(PNR_RESULTS)/1_2_yosys.sdc
	$(PNR_FLOW) do-1_synth

# ----------------------------------------------------------------------------
# Stages, each restarted from its own database
# ----------------------------------------------------------------------------

$(PNR_RESULTS)/2_floorplan.odb: $(PNR_RESULTS)/1_synth.odb $(PNR_HOOKS_FLOORPLAN)
	$(PNR_FLOW) do-floorplan

$(PNR_RESULTS)/3_place.odb: $(PNR_RESULTS)/2_floorplan.odb $(PNR_HOOKS_PLACE)
	$(PNR_FLOW) do-place

$(PNR_RESULTS)/4_cts.odb: $(PNR_RESULTS)/3_place.odb $(PNR_HOOKS_CTS)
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
	  RUN_SCRIPT=$(PNR_ROOT)/flow/image.tcl RUN_LOG_NAME_STEM=image_$(1) IMAGE_STAGE=$(1)
endef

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

