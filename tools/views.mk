# ============================================================================
# views.mk
# Hand-off views of the routed block
# ============================================================================

VIEWS_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
VIEWS_DIR     ?= $(VIEWS_ROOT)/build/views
VIEWS_THREADS ?= 4

# The layout whose views are written, the constraints read on it, and the
# sign-off run whose slack the read-back must reproduce. Point them at
# another flow variant with VIEWS_RESULTS, VIEWS_SIGNOFF and so on.
VIEWS_RESULTS ?= $(PNR_RESULTS)
VIEWS_SDC_DIR ?= $(PNR_SDC_DIR)
VIEWS_SIGNOFF ?= $(VIEWS_ROOT)/build/signoff/antigua_rsmp

# The views are taken from the layout as it stands. They depend on the final
# database and netlist, for which no make rule exists here, so that a view
# never starts the flow.
VIEWS_DESIGN   = $(VIEWS_RESULTS)/6_final.odb
VIEWS_LAYOUT   = $(VIEWS_DESIGN) $(VIEWS_RESULTS)/6_final.v
VIEWS_LOGS     = $(VIEWS_DIR)/logs
VIEWS_CHECKS   = $(VIEWS_DIR)/check

# Kit views, the only ones that the read-back takes besides the hand-off
VIEWS_KIT      = $(PDK_ROOT)/sky130A/libs.ref
VIEWS_SRAM_LIB = $(VIEWS_KIT)/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
VIEWS_LEFS     = $(VIEWS_KIT)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef \
                 $(VIEWS_KIT)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef \
                 $(VIEWS_KIT)/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef

VIEWS_MODES   = oct lidar shift capture
VIEWS_SOURCES = $(wildcard $(VIEWS_SDC_DIR)/*.sdc)

# Corners from the slowest to the fastest, the order that the read-back checks
VIEWS_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

views_cells = $(VIEWS_KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(1).lib

# Clock and ports whose figures the model read-back reports in each mode
VIEWS_CLOCK_oct       = clk_oct
VIEWS_CLOCK_lidar     = clk_lid
VIEWS_CLOCK_shift     = scan_clk
VIEWS_CLOCK_capture   = scan_clk
VIEWS_INPUTS_oct      = adc_ref[*]
VIEWS_INPUTS_lidar    = adc_ref[*]
VIEWS_INPUTS_shift    = scan_in[*]
VIEWS_INPUTS_capture  = adc_ref[*]
VIEWS_OUTPUTS_oct     = out_data[*]
VIEWS_OUTPUTS_lidar   = out_data[*]
VIEWS_OUTPUTS_shift   = scan_out[*]
VIEWS_OUTPUTS_capture = out_data[*]

views_each = $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(1)$(mode)_$(corner)$(2)))

VIEWS_SPEFS   = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/spef/antigua_rsmp_$(corner).spef)
VIEWS_SDCS    = $(call views_each,$(VIEWS_DIR)/sdc/antigua_rsmp_,.sdc)
VIEWS_MODELS  = $(call views_each,$(VIEWS_DIR)/lib/antigua_rsmp_,.lib)
VIEWS_TIMING  = $(call views_each,$(VIEWS_CHECKS)/timing_,.txt)
VIEWS_FIGURES = $(call views_each,$(VIEWS_CHECKS)/model_,.txt)

.PHONY: views views-clean

views: $(VIEWS_DIR)/gds/antigua_rsmp.gds \
       $(VIEWS_DIR)/lef/antigua_rsmp.lef \
       $(VIEWS_DIR)/verilog/antigua_rsmp.v \
       $(VIEWS_SPEFS) $(VIEWS_SDCS) $(VIEWS_MODELS) \
       $(VIEWS_DIR)/views_check.rpt

views-clean:
	rm -rf $(VIEWS_DIR)

# ----------------------------------------------------------------------------
# Layout and netlist
# ----------------------------------------------------------------------------

# A GDS streamed before the final database belongs to an earlier layout
$(VIEWS_DIR)/gds/antigua_rsmp.gds: $(VIEWS_LAYOUT)
	test $(VIEWS_RESULTS)/6_final.gds -nt $(VIEWS_DESIGN) \
	  || { echo "views: $(VIEWS_RESULTS)/6_final.gds is older than the final database"; exit 1; }
	mkdir -p $(dir $@)
	cp $(VIEWS_RESULTS)/6_final.gds $@

$(VIEWS_DIR)/verilog/antigua_rsmp.v: $(VIEWS_LAYOUT) $(VIEWS_ROOT)/flow/views_netlist.tcl
	mkdir -p $(dir $@) $(VIEWS_LOGS)
	VIEWS_DESIGN=$(VIEWS_DESIGN) \
	VIEWS_NETLIST=$@.part \
	$(PNR_EXE) -threads $(VIEWS_THREADS) -exit $(VIEWS_ROOT)/flow/views_netlist.tcl > $(VIEWS_LOGS)/netlist.log 2>&1 \
	  || { tail -5 $(VIEWS_LOGS)/netlist.log; exit 1; }
	mv $@.part $@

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
# Parasitics, constraints and timing models
# ----------------------------------------------------------------------------

# The parasitics are those that the sign-off extracted and judged, for the
# layout's extraction gave 9% more capacitance and up to 0.15 ns less setup
# slack at ss than the sign-off's. Its report must name this layout's DEF.
$(VIEWS_CHECKS)/signoff.txt: $(wildcard $(VIEWS_SIGNOFF)/report.json) $(VIEWS_RESULTS)/6_final.def
	mkdir -p $(dir $@)
	test -f $(VIEWS_SIGNOFF)/report.json || { echo "views: no sign-off report in $(VIEWS_SIGNOFF)"; exit 1; }
	python3 -c 'import hashlib, json, sys; \
	  report = json.load(open(sys.argv[1])); \
	  layout = hashlib.sha256(open(sys.argv[2], "rb").read()).hexdigest(); \
	  judged = [name for name, digest in report["inputs"].items() if name.endswith(".def") and digest == layout]; \
	  judged or sys.exit(f"views: {sys.argv[1]} does not judge {sys.argv[2]}"); \
	  [print(name, value) for name, value in report["figures"].items()]' \
	  $(VIEWS_SIGNOFF)/report.json $(VIEWS_RESULTS)/6_final.def > $@.part
	mv $@.part $@

# Every constraint file and model has a session of its own with one corner
# loaded, so that none can take another corner's delays.
define views_corner
$(VIEWS_DIR)/spef/antigua_rsmp_$(1).spef: $(VIEWS_CHECKS)/signoff.txt $(wildcard $(VIEWS_SIGNOFF)/parasitics/$(1).spef)
	test -f $(VIEWS_SIGNOFF)/parasitics/$(1).spef || { echo "views: no parasitics of $(1) in $(VIEWS_SIGNOFF)"; exit 1; }
	grep -q '^\*DIVIDER /' $(VIEWS_SIGNOFF)/parasitics/$(1).spef \
	  || { echo "views: $(VIEWS_SIGNOFF)/parasitics/$(1).spef divides names by other than /"; exit 1; }
	mkdir -p $$(dir $$@)
	cp $(VIEWS_SIGNOFF)/parasitics/$(1).spef $$@
endef

# The standalone SDC also leaves the layout's check_setup findings and
# endpoint slacks, which its read-back must reproduce.
define views_mode
$(VIEWS_DIR)/sdc/antigua_rsmp_$(1)_$(2).sdc: $(VIEWS_DIR)/spef/antigua_rsmp_$(2).spef $(VIEWS_LAYOUT) \
    $(VIEWS_ROOT)/flow/views_sdc.tcl $(VIEWS_SOURCES)
	mkdir -p $$(dir $$@) $(VIEWS_LOGS) $(VIEWS_CHECKS)
	VIEWS_LIBERTY="$(call views_cells,$(2)) $(or $(VIEWS_SRAM_LIB_$(2)),$(VIEWS_SRAM_LIB))" \
	VIEWS_DESIGN=$(VIEWS_DESIGN) \
	VIEWS_SPEF=$$< \
	VIEWS_SDC=$(VIEWS_SDC_DIR)/$(1).sdc \
	VIEWS_MODE=$(1) \
	VIEWS_CORNER=$(2) \
	VIEWS_OUTPUT=$$@.part \
	VIEWS_REFERENCE=$(VIEWS_CHECKS)/layout_$(1)_$(2).txt \
	$(PNR_EXE) -threads $(VIEWS_THREADS) -exit $(VIEWS_ROOT)/flow/views_sdc.tcl > $(VIEWS_LOGS)/sdc_$(1)_$(2).log 2>&1 \
	  || { grep -h "views_sdc\|Error" $(VIEWS_LOGS)/sdc_$(1)_$(2).log | tail -5; exit 1; }
	mv $$@.part $$@

$(VIEWS_DIR)/lib/antigua_rsmp_$(1)_$(2).lib: $(VIEWS_DIR)/sdc/antigua_rsmp_$(1)_$(2).sdc \
    $(VIEWS_DIR)/spef/antigua_rsmp_$(2).spef $(VIEWS_LAYOUT) $(VIEWS_ROOT)/flow/views_model.tcl
	mkdir -p $$(dir $$@) $(VIEWS_LOGS)
	VIEWS_LIBERTY="$(call views_cells,$(2)) $(or $(VIEWS_SRAM_LIB_$(2)),$(VIEWS_SRAM_LIB))" \
	VIEWS_DESIGN=$(VIEWS_DESIGN) \
	VIEWS_SDC=$$< \
	VIEWS_SPEF=$(VIEWS_DIR)/spef/antigua_rsmp_$(2).spef \
	VIEWS_LIBRARY=antigua_rsmp_$(1)_$(2) \
	VIEWS_MODEL=$$@.part \
	$(PNR_EXE) -threads $(VIEWS_THREADS) -exit $(VIEWS_ROOT)/flow/views_model.tcl > $(VIEWS_LOGS)/lib_$(1)_$(2).log 2>&1 \
	  || { tail -5 $(VIEWS_LOGS)/lib_$(1)_$(2).log; exit 1; }
	mv $$@.part $$@
endef

$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_corner,$(corner))))
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_mode,$(mode),$(corner)))))

# ----------------------------------------------------------------------------
# Read-back
# ----------------------------------------------------------------------------

# The hand-off views are timed flat in a fresh session that holds nothing
# else but the kit's Liberty and LEF. Each model is read in a fresh session
# under a wrapper of the netlist.
define views_check
$(VIEWS_CHECKS)/timing_$(1)_$(2).txt: $(VIEWS_DIR)/sdc/antigua_rsmp_$(1)_$(2).sdc \
    $(VIEWS_DIR)/spef/antigua_rsmp_$(2).spef $(VIEWS_DIR)/verilog/antigua_rsmp.v \
    $(VIEWS_DIR)/lef/antigua_rsmp.lef $(VIEWS_ROOT)/flow/views_timing.tcl
	mkdir -p $$(dir $$@) $(VIEWS_LOGS)
	VIEWS_LIBERTY="$(call views_cells,$(2)) $(or $(VIEWS_SRAM_LIB_$(2)),$(VIEWS_SRAM_LIB))" \
	VIEWS_LEFS="$(VIEWS_LEFS)" \
	VIEWS_BLOCK_LEF=$(VIEWS_DIR)/lef/antigua_rsmp.lef \
	VIEWS_NETLIST=$(VIEWS_DIR)/verilog/antigua_rsmp.v \
	VIEWS_SDC=$$< \
	VIEWS_SPEF=$(VIEWS_DIR)/spef/antigua_rsmp_$(2).spef \
	VIEWS_REFERENCE=$(VIEWS_CHECKS)/layout_$(1)_$(2).txt \
	VIEWS_MODE=$(1) \
	VIEWS_CORNER=$(2) \
	VIEWS_CLOCK=$(VIEWS_CLOCK_$(1)) \
	VIEWS_FIGURES=$$@.part \
	$(PNR_EXE) -threads $(VIEWS_THREADS) -exit $(VIEWS_ROOT)/flow/views_timing.tcl > $(VIEWS_LOGS)/timing_$(1)_$(2).log 2>&1 \
	  || { grep -h "views_timing\|Error" $(VIEWS_LOGS)/timing_$(1)_$(2).log | tail -5; exit 1; }
	mv $$@.part $$@

$(VIEWS_CHECKS)/model_$(1)_$(2).txt: $(VIEWS_DIR)/lib/antigua_rsmp_$(1)_$(2).lib \
    $(VIEWS_DIR)/verilog/antigua_rsmp.v $(VIEWS_ROOT)/flow/views_check.tcl
	mkdir -p $$(dir $$@) $(VIEWS_LOGS)
	VIEWS_CELLS=$(call views_cells,$(2)) \
	VIEWS_MODEL=$$< \
	VIEWS_NETLIST=$(VIEWS_DIR)/verilog/antigua_rsmp.v \
	VIEWS_WRAPPER=$(VIEWS_CHECKS)/wrapper_$(1)_$(2).v \
	VIEWS_MODE=$(1) \
	VIEWS_CORNER=$(2) \
	VIEWS_CLOCK=$(VIEWS_CLOCK_$(1)) \
	VIEWS_INPUTS='$(VIEWS_INPUTS_$(1))' \
	VIEWS_OUTPUTS='$(VIEWS_OUTPUTS_$(1))' \
	VIEWS_FIGURES=$$@.part \
	$(PNR_EXE) -threads $(VIEWS_THREADS) -exit $(VIEWS_ROOT)/flow/views_check.tcl > $(VIEWS_LOGS)/model_$(1)_$(2).log 2>&1 \
	  || { grep -h "views_check\|Error" $(VIEWS_LOGS)/model_$(1)_$(2).log | tail -5; exit 1; }
	mv $$@.part $$@
endef

$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_check,$(mode),$(corner)))))

$(VIEWS_DIR)/views_check.rpt: $(VIEWS_CHECKS)/signoff.txt $(VIEWS_TIMING) $(VIEWS_FIGURES) $(VIEWS_ROOT)/flow/views_compare.tcl
	VIEWS_SIGNOFF_RUN=$(VIEWS_SIGNOFF) \
	VIEWS_SIGNOFF_FIGURES=$(VIEWS_CHECKS)/signoff.txt \
	VIEWS_TIMING_FIGURES="$(VIEWS_TIMING)" \
	VIEWS_MODEL_FIGURES="$(VIEWS_FIGURES)" \
	VIEWS_REPORT=$@.part \
	tclsh $(VIEWS_ROOT)/flow/views_compare.tcl
	mv $@.part $@
