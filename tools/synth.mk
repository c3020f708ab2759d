# ============================================================================
# synth.mk
# Synthesis, equivalence and early-check recipes
# ============================================================================

SYNTH_DIR  ?= build/synth
SYNTH_TAPS ?= 8
SYNTH_RTL  ?= $(or $(RTL_FILES),$(sort $(wildcard rtl/*.sv)))
SYNTH_SDC  ?= constraints/oct.sdc
SYNTH_STAMP ?= synth_inputs
SYNTH_EXTRA ?=

KIT_LIBS   := $(PDK_ROOT)/sky130A/libs.ref
CELL_LIB   := $(KIT_LIBS)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SRAM_LIB   := $(KIT_LIBS)/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
SRAM_MODEL := $(KIT_LIBS)/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v
SRAM_LEF   := $(KIT_LIBS)/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef

.PHONY: synth equivalence early-check

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: $(SYNTH_DIR)/antigua_rsmp.v

$(SYNTH_DIR)/antigua_rsmp.v: $(call content,$(SYNTH_STAMP),tools/synth.tcl $(SYNTH_RTL) $(wildcard constraints/*.sdc) $(SYNTH_EXTRA))
	mkdir -p $(SYNTH_DIR)/sdc
	cp constraints/*.sdc $(SYNTH_DIR)/sdc/
	SYNTH_SRAM_LIB=$(SRAM_LIB) SYNTH_SRAM_LEF=$(SRAM_LEF) SYNTH_SRAM_MODEL=$(SRAM_MODEL) \
	  gatesyn tools/synth.tcl $(SYNTH_DIR) $(SYNTH_TAPS) $(SYNTH_SDC) $(SYNTH_RTL) \
	    > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-6]|PROOF-001' $(SYNTH_DIR)/synth.log
	head -6 $(SYNTH_DIR)/results.txt

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real build folder with the synthesis outputs one level down.
equivalence: $(SYNTH_DIR)/antigua_rsmp.v
	gatesyn ref --top antigua_rsmp --lib $(CELL_LIB) --lib $(SRAM_LIB) -G TAPS=$(SYNTH_TAPS) -v $(SRAM_MODEL) \
	    --findings $(SYNTH_DIR)/ref.findings -o $(SYNTH_DIR)/ref.v $(SYNTH_RTL) 2> $(SYNTH_DIR)/ref.log
	sed -e 's#@PDK_ROOT@#$(PDK_ROOT)#g' -e 's#@SYNTH@#$(notdir $(SYNTH_DIR))#g' -e 's#@SRAM_LIB@#$(SRAM_LIB)#g' tools/eqcheck/antigua_rsmp.yaml > $(SYNTH_DIR)/eqcheck.yaml
	cd $$(realpath $(SYNTH_DIR)/..) && eqcheck --config $(notdir $(SYNTH_DIR))/eqcheck.yaml

# ----------------------------------------------------------------------------
# Constraints before layout
# ----------------------------------------------------------------------------

early-check: $(SYNTH_DIR)/antigua_rsmp.v
	signoff run signoff/antigua_rsmp.toml --early $(SYNTH_DIR)/antigua_rsmp.v -j 4 --out build/signoff-early-synth

