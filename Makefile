# ============================================================================
# Makefile
# Antigua-RSMP build, test and sign-off targets
# ============================================================================

SHELL       := /bin/bash
TOP         := antigua_rsmp
BUILD       := build
PDK_ROOT    ?= /opt/pdk
FLOW_HOME   ?= /opt/orfs/flow
# Synthesis and the flow read both from the environment
export PDK_ROOT FLOW_HOME
SIGNOFF_CFG := signoff/$(TOP).toml

RTL_FILES   := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
TB_FILES    := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
TESTS       := $(shell python3 -c "import json; print(' '.join(a.split('=')[1] for a in json.load(open('design.json'))['bench']['plusargs']))")

CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
               $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
               $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v

.DEFAULT_GOAL := all

.PHONY: all ci bench lint cases model-test equal-trace signoff-function signoff clean

all: place

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# $(call content,NAME,FILES) names a stamp whose date moves only when the
# content of FILES changes, so a stage is redone on a real edit and never on
# a touched date. The files stay prerequisites, so generated ones are made
# first. Each make writes its own temporary file, because makes that run
# side by side can judge the same stamp.
.PHONY: FORCE
FORCE:

define content_rule
$(BUILD)/stamps/$(1).sha: $(2) FORCE
	@mkdir -p $$(dir $$@)
	@new=$$@.$$$$$$$$; cat $(2) | sha256sum > $$$$new; if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef

content = $(eval $(call content_rule,$(1),$(2)))$(BUILD)/stamps/$(1).sha

# ----------------------------------------------------------------------------
# Reference model and test cases
# ----------------------------------------------------------------------------

model-test:
	python3 model/test_model.py

cases:
	python3 model/gen_cases.py

# ----------------------------------------------------------------------------
# RTL testbench
# ----------------------------------------------------------------------------

BENCH_DIR := $(BUILD)/bench

$(BENCH_DIR)/Vtb: $(call content,bench_inputs,design.json $(RTL_FILES) $(TB_FILES) $(wildcard tb/*.svh))
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
	  -DFUNCTIONAL -DUNIT_DELAY= --top-module $(TOP)_tb -Itb \
	  -Mdir $(BENCH_DIR)/obj -o ../Vtb $(CELL_MODELS) $(RTL_FILES) $(TB_FILES) \
	  > $(BENCH_DIR)/build.log 2>&1 || { tail -30 $(BENCH_DIR)/build.log; exit 1; }

bench: $(BENCH_DIR)/Vtb
	@fail=0; for t in $(TESTS); do \
	  $(BENCH_DIR)/Vtb +test=$$t +period_ns=12.5 +verilator+quiet > $(BENCH_DIR)/$$t.log 2>&1; \
	  last=$$(grep -v '^- ' $(BENCH_DIR)/$$t.log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(BENCH_DIR)/$$t.log; then \
	    echo "pass  $$t"; else echo "FAIL  $$t ($$last)"; fail=1; fi; \
	done; exit $$fail

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL \
	  -DFUNCTIONAL -DUNIT_DELAY= --top-module $(TOP) $(CELL_MODELS) $(RTL_FILES)

# ----------------------------------------------------------------------------
# Synthesis, layout and their checks
# ----------------------------------------------------------------------------

# The final layout is the ECO stage's, which the clock report and the
# hand-off views read
FINAL_VARIANT := eco
FINAL_RESULTS  = $(PNR_WORK)/results/sky130hd/$(TOP)/$(FINAL_VARIANT)
CLOCK_RESULTS  = $(FINAL_RESULTS)
VIEWS_RESULTS  = $(FINAL_RESULTS)

-include tools/synth.mk
-include tools/pnr.mk
-include tools/scan.mk
-include tools/xcheck.mk
-include tools/views.mk
-include tools/eco.mk
-include tools/switched.mk
-include tools/compact.mk
-include tools/fast.mk
-include tools/lowpower.mk
-include tools/altmem.mk
-include tools/events.mk

# Mutants that change no output: the design beside an edited copy, every
# output compared
equal-trace:
	python3 tests/mutants/equal_trace.py --build $(BUILD)/equal_trace

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------

# The ten worst setup and hold paths of each mode and corner, from the
# layout and parasitics of a sign-off run
PATHS_SIGNOFF ?= $(BUILD)/signoff/$(TOP)
PATHS_DIR     ?= $(BUILD)/paths
PATHS_MODES   ?= oct lidar shift capture
PATHS_CORNERS ?= ss_100C_1v60 ff_n40C_1v95
PATHS_SDC_DIR ?= constraints

.PHONY: paths

paths:
	@mkdir -p $(PATHS_DIR)
	@for mode in $(PATHS_MODES); do for corner in $(PATHS_CORNERS); do \
	  PATHS_LIBERTY="$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$$corner.lib \
	    $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib" \
	  PATHS_DESIGN=$(PATHS_SIGNOFF)/layout/final.odb \
	  PATHS_SPEF=$(PATHS_SIGNOFF)/parasitics/$$corner.spef \
	  PATHS_SDC=$(PATHS_SDC_DIR)/$$mode.sdc \
	  PATHS_COUNT=10 \
	  PATHS_PREFIX=$(PATHS_DIR)/$${mode}_$$corner \
	  openroad -no_splash -exit scripts/worst_paths.tcl > $(PATHS_DIR)/$${mode}_$$corner.log 2>&1 \
	    || { tail -5 $(PATHS_DIR)/$${mode}_$$corner.log; exit 1; }; \
	done; done
	python3 scripts/worst_paths.py $(PATHS_DIR)/*.json > $(PATHS_DIR)/worst_paths.txt
	@echo "worst paths in $(PATHS_DIR)/worst_paths.txt"

# Worst setup path of each path class in oct at ss, from the layout and
# parasitics of a sign-off run
.PHONY: classes

classes:
	@mkdir -p $(PATHS_DIR)
	REPORT_MODE=oct REPORT_STAGE=signoff REPORT_SDC=$(PATHS_SDC_DIR)/oct.sdc \
	  REPORT_DB=$(PATHS_SIGNOFF)/layout/final.odb REPORT_SPEF=$(PATHS_SIGNOFF)/parasitics/ss_100C_1v60.spef \
	  REPORTS_DIR=$(abspath $(PATHS_DIR)) \
	  SLOW_LIB_FILES="$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
	    $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib" \
	  openroad -no_splash -exit flow/report_classes.tcl > $(PATHS_DIR)/classes.log 2>&1 \
	  || { tail -5 $(PATHS_DIR)/classes.log; exit 1; }
	@cat $(PATHS_DIR)/classes_signoff_oct.rpt

# Port gates, hold into every macro's inputs and the ADC window at each
# corner, from the layout and parasitics of a sign-off run
GATED_CORNERS ?= ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

.PHONY: gated

gated:
	@mkdir -p $(PATHS_DIR)
	@for corner in $(GATED_CORNERS); do \
	  REPORT_CORNER=$$corner REPORT_FILE=$(PATHS_DIR)/gated_$$corner.rpt \
	  REPORT_LIBERTY="$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$$corner.lib \
	    $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib" \
	  REPORT_DB=$(PATHS_SIGNOFF)/layout/final.odb REPORT_SPEF=$(PATHS_SIGNOFF)/parasitics/$$corner.spef \
	  REPORT_SDC=$(PATHS_SDC_DIR)/oct.sdc \
	  openroad -no_splash -exit flow/report_gated.tcl > $(PATHS_DIR)/gated_$$corner.log 2>&1 \
	  || { tail -5 $(PATHS_DIR)/gated_$$corner.log; exit 1; }; \
	done
	@cat $(foreach corner,$(GATED_CORNERS),$(PATHS_DIR)/gated_$(corner).rpt)

# ----------------------------------------------------------------------------
# Sign-off and CI
# ----------------------------------------------------------------------------

ci:
	scripts/ci.sh

signoff-function:
	signoff run $(SIGNOFF_CFG) --only lock,design,bench --out $(BUILD)/signoff-function

# Every result from the checkout to GDS, the whole sign-off, then the
# project's own checks of what the sign-off does not measure. The verdict
# is the sign-off's last line together with these checks. The ECO stage
# reads the parasitics that the sign-off extracts from the base layout,
# and the sign-off then judges the ECO's layout.
SIGNOFF_ARGS  ?=
SIGNOFF_BASE  := $(BUILD)/signoff-base

.PHONY: signoff-base

signoff-base:
	signoff run $(SIGNOFF_CFG) --only parasitics -D variant=base -j 8 --out $(SIGNOFF_BASE)

signoff:
	$(MAKE) synth
	$(MAKE) place
	$(MAKE) layout
	$(MAKE) signoff-base
	$(MAKE) eco ECO_SPEF_DIR=$(abspath $(SIGNOFF_BASE))/parasitics
	@status=0; \
	signoff run $(SIGNOFF_CFG) -j 8 $(SIGNOFF_ARGS) --out $(BUILD)/signoff/$(TOP) || status=1; \
	$(MAKE) -k clock-final CLOCK_SPEF_DIR=$(abspath $(BUILD))/signoff/$(TOP)/parasitics || status=1; \
	$(MAKE) scan-sim || status=1; \
	$(MAKE) xcheck XCHECK_FINAL=$(FINAL_RESULTS)/6_final.v || status=1; \
	python3 scripts/check_floorplan.py || status=1; \
	exit $$status

# Release 1.1: the ECO of the release 1.0 layout that make signoff builds,
# with fourteen new cells in free sites, its sign-off and the project's own
# checks of it
SWITCHED_CFG := signoff/$(TOP)_switched.toml

.PHONY: signoff-switched views-switched

signoff-switched:
	$(MAKE) switched-src
	$(MAKE) switched-synth
	$(MAKE) switched
	@status=0; \
	signoff run $(SWITCHED_CFG) -j 8 $(SIGNOFF_ARGS) --out $(BUILD)/signoff/$(TOP)_switched || status=1; \
	$(MAKE) -k clock-final PNR_REPORTS=$(PNR_WORK)/reports/sky130hd/$(TOP)/$(SWITCHED_VARIANT) CLOCK_RESULTS=$(SWITCHED_RESULTS) \
	  CLOCK_SPEF_DIR=$(abspath $(BUILD))/signoff/$(TOP)_switched/parasitics || status=1; \
	$(MAKE) -k switched-checks || status=1; \
	exit $$status

# The variant's views, read back against its own sign-off run. Its LEF must
# equal release 1.0's, so that the chip sees no change at the block's edge.
views-switched:
	$(MAKE) views VIEWS_RESULTS=$(SWITCHED_RESULTS) VIEWS_SIGNOFF=$(abspath $(BUILD))/signoff/$(TOP)_switched \
	  VIEWS_DIR=$(abspath $(SWITCHED_DIR))/views
	@test -f $(BUILD)/views/lef/$(TOP).lef || { echo "views-switched: no release 1.0 LEF, run make views first"; exit 1; }
	cmp $(BUILD)/views/lef/$(TOP).lef $(SWITCHED_DIR)/views/lef/$(TOP).lef
	@echo "views-switched: the LEF equals release 1.0's"

# Release 2.0: the compact derivative from the patched sources to GDS, its
# timing ECO, its sign-off and the project's own checks of it
.PHONY: signoff-compact views-compact

signoff-compact:
	$(MAKE) compact-layout
	$(MAKE) compact-base
	$(MAKE) compact-eco
	@status=0; \
	signoff run $(COMPACT_CFG) -j 8 $(SIGNOFF_ARGS) --out $(COMPACT_SIGNOFF) || status=1; \
	$(MAKE) compact-clock || status=1; \
	$(MAKE) compact-checks || status=1; \
	exit $$status

# The derivative's views, read back against its own sign-off run. Its LEF
# is a new one: the outline and the pin positions differ from release 1.x.
views-compact:
	$(MAKE) views VIEWS_RESULTS=$(COMPACT_RESULTS) VIEWS_SIGNOFF=$(abspath $(COMPACT_SIGNOFF)) \
	  VIEWS_DIR=$(abspath $(COMPACT_DIR))/views

# Release 3.0: the 100 MHz OCT grade on release 2.0's outline. Release
# 2.0's final layout is built first where it is missing, because the
# grade's sign-off compares its ports, pins and outline with it.
.PHONY: signoff-fast views-fast

signoff-fast:
	$(MAKE) fast-frozen
	$(MAKE) fast-layout
	$(MAKE) fast-base
	$(MAKE) fast-eco
	@status=0; \
	signoff run $(FAST_CFG) -j 8 $(SIGNOFF_ARGS) --out $(FAST_SIGNOFF) || status=1; \
	$(MAKE) fast-clock || status=1; \
	$(MAKE) fast-checks || status=1; \
	exit $$status

# The grade's views, read back against its own sign-off run. Its LEF must
# give release 2.0's outline and pins, so that the chip takes it in the
# same slot.
views-fast:
	$(MAKE) views VIEWS_RESULTS=$(FAST_RESULTS) VIEWS_SIGNOFF=$(abspath $(FAST_SIGNOFF)) \
	  VIEWS_DIR=$(abspath $(FAST_DIR))/views VIEWS_SDC_DIR=$(FAST_SDC_DIR)
	@test -f $(COMPACT_DIR)/views/lef/$(TOP).lef || { echo "views-fast: no release 2.0 LEF, run make views-compact first"; exit 1; }
	python3 scripts/compare_lef.py $(COMPACT_DIR)/views/lef/$(TOP).lef $(FAST_DIR)/views/lef/$(TOP).lef

# Release 4.0: the power grade on release 2.0's outline, laid out afresh
# from the gated netlist. Release 2.0's final layout is built first where
# it is missing, as for release 3.0.
.PHONY: signoff-lowpower views-lowpower

signoff-lowpower:
	$(MAKE) fast-frozen
	$(MAKE) lowpower-layout
	$(MAKE) lowpower-base
	$(MAKE) lowpower-eco
	@status=0; \
	signoff run $(LOWPOWER_CFG) -j 8 $(SIGNOFF_ARGS) --out $(LOWPOWER_SIGNOFF) || status=1; \
	$(MAKE) lowpower-clock || status=1; \
	$(MAKE) lowpower-checks || status=1; \
	$(MAKE) lowpower-power || status=1; \
	exit $$status

# The grade's views, read back against its own sign-off run. Its LEF must
# give release 2.0's outline and pins, as release 3.0's does.
views-lowpower:
	$(MAKE) views VIEWS_RESULTS=$(LOWPOWER_RESULTS) VIEWS_SIGNOFF=$(abspath $(LOWPOWER_SIGNOFF)) \
	  VIEWS_DIR=$(abspath $(LOWPOWER_DIR))/views VIEWS_SDC_DIR=$(LOWPOWER_SDC_DIR)
	@test -f $(COMPACT_DIR)/views/lef/$(TOP).lef || { echo "views-lowpower: no release 2.0 LEF, run make views-compact first"; exit 1; }
	python3 scripts/compare_lef.py $(COMPACT_DIR)/views/lef/$(TOP).lef $(LOWPOWER_DIR)/views/lef/$(TOP).lef

# Release 5.0: the power grade on the kit's second SRAM, on an outline of
# its own. Release 2.0's final layout is built first where it is missing,
# because the level's sign-off compares its ports and pin order with it.
.PHONY: signoff-altmem views-altmem

signoff-altmem:
	$(MAKE) fast-frozen
	$(MAKE) altmem-views-check
	$(MAKE) altmem-layout
	$(MAKE) altmem-base
	$(MAKE) altmem-eco
	$(MAKE) altmem-frozen-start
	@status=0; \
	signoff run $(ALTMEM_CFG) -j 8 $(SIGNOFF_ARGS) --out $(ALTMEM_SIGNOFF) || status=1; \
	$(MAKE) altmem-clock || status=1; \
	$(MAKE) altmem-checks || status=1; \
	$(MAKE) altmem-power || status=1; \
	exit $$status

# Release 2.0's final layout, written by the sign-off's OpenROAD as a
# database with the kit's views of release 2.0's macro, for the frozen check
# (flow/frozen_start.tcl says why).
.PHONY: altmem-frozen-start

ALTMEM_FROZEN_START = $(BUILD)/altmem/frozen/release_2_0_final.odb
FROZEN_KIT          = $(PDK_ROOT)/sky130A/libs.ref

altmem-frozen-start: $(ALTMEM_FROZEN_START)

$(ALTMEM_FROZEN_START): $(call content,altmem_frozen_start,$(COMPACT_RESULTS)/6_final.def flow/frozen_start.tcl)
	mkdir -p $(@D)
	FROZEN_LEFS="$(FROZEN_KIT)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef \
	  $(FROZEN_KIT)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef \
	  $(FROZEN_KIT)/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef" \
	FROZEN_DEF=$(COMPACT_RESULTS)/6_final.def FROZEN_ODB=$@.part \
	openroad -no_splash -threads 1 -exit flow/frozen_start.tcl > $(@D)/frozen_start.log 2>&1 \
	  || { tail -n 20 $(@D)/frozen_start.log; exit 1; }
	grep '^frozen_start:' $(@D)/frozen_start.log
	mv $@.part $@

# The level's views, read back against its own sign-off run, each corner
# with its own view of the macro. Its LEF has the level's outline, and
# release 2.0's pins on the same sides in the same order; release 2.0's
# LEF is written from its final layout where make views-compact has not
# written it.
views-altmem:
	$(MAKE) views VIEWS_RESULTS=$(ALTMEM_RESULTS) VIEWS_SIGNOFF=$(abspath $(ALTMEM_SIGNOFF)) \
	  VIEWS_DIR=$(abspath $(ALTMEM_DIR))/views VIEWS_SDC_DIR=$(ALTMEM_SDC_DIR) \
	  VIEWS_SRAM_LIB_ss_100C_1v60=$(ALTMEM_LIB_SLOW) VIEWS_SRAM_LIB_tt_025C_1v80=$(ALTMEM_LIB_TYP) \
	  VIEWS_SRAM_LIB_ff_n40C_1v95=$(ALTMEM_LIB_FAST) \
	  VIEWS_LEFS="$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef \
	    $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef $(ALTMEM_LEF)"
	$(MAKE) $(abspath $(COMPACT_DIR))/views/lef/$(TOP).lef VIEWS_RESULTS=$(COMPACT_RESULTS) VIEWS_DIR=$(abspath $(COMPACT_DIR))/views
	python3 scripts/compare_lef.py --outline 2570.94 1226.72 $(COMPACT_DIR)/views/lef/$(TOP).lef $(ALTMEM_DIR)/views/lef/$(TOP).lef

# Release 5.2: release 5.1's function with the close events and the
# output stage mended, laid out afresh on release 5.0's floorplan. Release
# 5.0's final layout is built first where it is missing or older than its
# routed base, because the level's sign-off compares its ports, pins and
# outline with it.
.PHONY: altmem-released signoff-events views-events

ALTMEM_ROUTED = $(PNR_WORK)/results/sky130hd/antigua_rsmp/$(ALTMEM_VARIANT)/6_final.odb

altmem-released:
	$(MAKE) altmem-views-check
	$(MAKE) altmem-layout
	@if [ ! -f $(ALTMEM_RESULTS)/6_final.gds ] || [ $(ALTMEM_ROUTED) -nt $(ALTMEM_RESULTS)/6_final.odb ]; then \
	  $(MAKE) --no-print-directory altmem-base && $(MAKE) --no-print-directory altmem-eco; \
	fi

signoff-events:
	$(MAKE) altmem-released
	$(MAKE) events-layout
	$(MAKE) events-base
	$(MAKE) events-eco
	@status=0; \
	signoff run $(EVENTS_CFG) -j 8 $(SIGNOFF_ARGS) --out $(EVENTS_SIGNOFF) || status=1; \
	$(MAKE) events-clock || status=1; \
	$(MAKE) events-checks || status=1; \
	$(MAKE) events-power || status=1; \
	exit $$status

# The level's views, read back against its own sign-off run. Its LEF must
# give release 5.0's outline and pins; release 5.0's LEF is written from
# its final layout where make views-altmem has not written it.
EVENTS_VIEW_LEFS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef $(ALTMEM_LEF)

views-events:
	$(MAKE) views VIEWS_RESULTS=$(EVENTS_RESULTS) VIEWS_SIGNOFF=$(abspath $(EVENTS_SIGNOFF)) \
	  VIEWS_DIR=$(abspath $(EVENTS_DIR))/views VIEWS_SDC_DIR=$(ALTMEM_SDC_DIR) \
	  VIEWS_SRAM_LIB_ss_100C_1v60=$(ALTMEM_LIB_SLOW) VIEWS_SRAM_LIB_tt_025C_1v80=$(ALTMEM_LIB_TYP) \
	  VIEWS_SRAM_LIB_ff_n40C_1v95=$(ALTMEM_LIB_FAST) VIEWS_LEFS="$(EVENTS_VIEW_LEFS)"
	$(MAKE) $(abspath $(ALTMEM_DIR))/views/lef/$(TOP).lef VIEWS_RESULTS=$(ALTMEM_RESULTS) \
	  VIEWS_DIR=$(abspath $(ALTMEM_DIR))/views VIEWS_LEFS="$(EVENTS_VIEW_LEFS)"
	python3 scripts/compare_lef.py $(ALTMEM_DIR)/views/lef/$(TOP).lef $(EVENTS_DIR)/views/lef/$(TOP).lef
	@if cmp -s $(ALTMEM_DIR)/views/lef/$(TOP).lef $(EVENTS_DIR)/views/lef/$(TOP).lef; then \
	  echo "views-events: the LEF equals release 5.0's"; fi

clean:
	rm -rf $(BUILD)/*
