# ============================================================================
# views.mk
# Hand-off views of the routed block
# ============================================================================

VIEWS_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
VIEWS_DIR     ?= $(VIEWS_ROOT)/build/views
VIEWS_THREADS ?= 4
VIEWS_STA     ?= sta

# The views are taken from the layout as make layout left it. They depend on
# the final database and netlist, for which no make rule exists, so that a
# view never starts the flow.
VIEWS_LAYOUT   = $(PNR_RESULTS)/6_final.odb $(PNR_RESULTS)/6_final.v
VIEWS_DESIGN   = $(PNR_RESULTS)/6_final.odb
VIEWS_SRAM_LIB = $(PNR_WORK)/sram/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
VIEWS_LOGS     = $(VIEWS_DIR)/logs

VIEWS_MODES   = oct lidar shift
VIEWS_SDC     = oct lidar shift functional environment

# Corners from the slowest to the fastest, the order that the read-back checks
VIEWS_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

# Extraction rules: slow corner with maximum RC, fast with minimum
VIEWS_RC_ss_100C_1v60 = max
VIEWS_RC_tt_025C_1v80 = nom
VIEWS_RC_ff_n40C_1v95 = min

views_rules = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$(VIEWS_RC_$(1)).calibre
views_cells = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(1).lib

# Clock and ports whose figures the read-back reports in each mode
VIEWS_CLOCK_oct     = clk_oct
VIEWS_CLOCK_lidar   = clk_lid
VIEWS_CLOCK_shift   = scan_clk
VIEWS_INPUTS_oct    = adc_ref[*]
VIEWS_INPUTS_lidar  = adc_ref[*]
VIEWS_INPUTS_shift  = scan_in[*]
VIEWS_OUTPUTS_oct   = out_data[*]
VIEWS_OUTPUTS_lidar = out_data[*]
VIEWS_OUTPUTS_shift = scan_out[*]

VIEWS_SPEFS   = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/spef/antigua_rsmp_$(corner).spef)
VIEWS_MODELS  = $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/lib/antigua_rsmp_$(mode)_$(corner).lib))
VIEWS_FIGURES = $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/check/antigua_rsmp_$(mode)_$(corner).txt))
VIEWS_SDCS    = $(foreach name,$(VIEWS_SDC),$(VIEWS_DIR)/sdc/$(name).sdc)

.PHONY: views views-clean

views: $(VIEWS_DIR)/gds/antigua_rsmp.gds \
       $(VIEWS_DIR)/lef/antigua_rsmp.lef \
       $(VIEWS_DIR)/verilog/antigua_rsmp.v \
       $(VIEWS_SPEFS) $(VIEWS_MODELS) $(VIEWS_SDCS) \
       $(VIEWS_DIR)/liberty_check.rpt

views-clean:
	rm -rf $(VIEWS_DIR)

# ----------------------------------------------------------------------------
# Copies
# ----------------------------------------------------------------------------

# A GDS streamed before the final database belongs to an earlier layout
$(VIEWS_DIR)/gds/antigua_rsmp.gds: $(VIEWS_LAYOUT)
	test $(PNR_RESULTS)/6_final.gds -nt $(VIEWS_DESIGN) \
	  || { echo "views: $(PNR_RESULTS)/6_final.gds is older than the final database"; exit 1; }
	mkdir -p $(dir $@)
	cp $(PNR_RESULTS)/6_final.gds $@

$(VIEWS_DIR)/verilog/antigua_rsmp.v: $(VIEWS_LAYOUT)
	mkdir -p $(dir $@)
	cp $(PNR_RESULTS)/6_final.v $@

$(VIEWS_DIR)/sdc/%.sdc: $(PNR_SDC_DIR)/%.sdc
	mkdir -p $(dir $@)
	cp $< $@

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

$(VIEWS_DIR)/lef/antigua_rsmp.lef: $(VIEWS_LAYOUT) $(VIEWS_ROOT)/flow/views_lef.tcl
	mkdir -p $(dir $@) $(VIEWS_LOGS)
	VIEWS_DESIGN=$(VIEWS_DESIGN) \
	VIEWS_LEF=$@.part \
	$(PNR_EXE) -threads $(VIEWS_THREADS) -exit $(VIEWS_ROOT)/flow/views_lef.tcl > $(VIEWS_LOGS)/lef.log 2>&1 \
	  || { tail -5 $(VIEWS_LOGS)/lef.log; exit 1; }
	mv $@.part $@

# ----------------------------------------------------------------------------
# Parasitics and timing models
# ----------------------------------------------------------------------------

# Every extraction and every model has a session of its own with one corner
# loaded, so that no model can take another corner's clock-to-output.
define views_corner
$(VIEWS_DIR)/spef/antigua_rsmp_$(1).spef: $(VIEWS_LAYOUT) $(VIEWS_ROOT)/flow/views_spef.tcl
	mkdir -p $$(dir $$@) $(VIEWS_LOGS)
	VIEWS_DESIGN=$(VIEWS_DESIGN) \
	VIEWS_RULES=$(call views_rules,$(1)) \
	VIEWS_SPEF=$$@.part \
	$(PNR_EXE) -threads $(VIEWS_THREADS) -exit $(VIEWS_ROOT)/flow/views_spef.tcl > $(VIEWS_LOGS)/spef_$(1).log 2>&1 \
	  || { tail -5 $(VIEWS_LOGS)/spef_$(1).log; exit 1; }
	mv $$@.part $$@
endef

define views_model
$(VIEWS_DIR)/lib/antigua_rsmp_$(1)_$(2).lib: $(VIEWS_DIR)/spef/antigua_rsmp_$(2).spef $(VIEWS_LAYOUT) \
    $(VIEWS_ROOT)/flow/views_model.tcl $(foreach name,$(VIEWS_SDC),$(PNR_SDC_DIR)/$(name).sdc)
	mkdir -p $$(dir $$@) $(VIEWS_LOGS)
	VIEWS_LIBERTY="$(call views_cells,$(2)) $(VIEWS_SRAM_LIB)" \
	VIEWS_DESIGN=$(VIEWS_DESIGN) \
	VIEWS_SDC=$(PNR_SDC_DIR)/$(1).sdc \
	VIEWS_SPEF=$$< \
	VIEWS_LIBRARY=antigua_rsmp_$(1)_$(2) \
	VIEWS_MODEL=$$@.part \
	$(PNR_EXE) -threads $(VIEWS_THREADS) -exit $(VIEWS_ROOT)/flow/views_model.tcl > $(VIEWS_LOGS)/lib_$(1)_$(2).log 2>&1 \
	  || { tail -5 $(VIEWS_LOGS)/lib_$(1)_$(2).log; exit 1; }
	mv $$@.part $$@
endef

$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_corner,$(corner))))
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_model,$(mode),$(corner)))))

# ----------------------------------------------------------------------------
# Read-back
# ----------------------------------------------------------------------------

# Each model is read in a fresh sta session under a wrapper of the netlist.
# The report stops the make if a faster corner's clock-to-output is not
# below the slower one's.
define views_check
$(VIEWS_DIR)/check/antigua_rsmp_$(1)_$(2).txt: $(VIEWS_DIR)/lib/antigua_rsmp_$(1)_$(2).lib \
    $(VIEWS_DIR)/verilog/antigua_rsmp.v $(VIEWS_ROOT)/flow/views_check.tcl
	mkdir -p $$(dir $$@) $(VIEWS_LOGS)
	VIEWS_MODEL=$$< \
	VIEWS_NETLIST=$(VIEWS_DIR)/verilog/antigua_rsmp.v \
	VIEWS_WRAPPER=$(VIEWS_DIR)/check/antigua_rsmp_$(1)_$(2)_wrapper.v \
	VIEWS_MODE=$(1) \
	VIEWS_CORNER=$(2) \
	VIEWS_CLOCK=$(VIEWS_CLOCK_$(1)) \
	VIEWS_INPUTS='$(VIEWS_INPUTS_$(1))' \
	VIEWS_OUTPUTS='$(VIEWS_OUTPUTS_$(1))' \
	VIEWS_FIGURES=$$@.part \
	$(VIEWS_STA) -no_splash -exit $(VIEWS_ROOT)/flow/views_check.tcl > $(VIEWS_LOGS)/check_$(1)_$(2).log 2>&1 \
	  || { tail -5 $(VIEWS_LOGS)/check_$(1)_$(2).log; exit 1; }
	mv $$@.part $$@
endef

$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_check,$(mode),$(corner)))))

$(VIEWS_DIR)/liberty_check.rpt: $(VIEWS_FIGURES) $(VIEWS_ROOT)/flow/views_compare.tcl
	tclsh $(VIEWS_ROOT)/flow/views_compare.tcl $@.part $(VIEWS_FIGURES)
	mv $@.part $@
