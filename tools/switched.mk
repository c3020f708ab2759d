# ============================================================================
# switched.mk
# Release 1.1: patched RTL, its synthesis and the ECO on release 1.0
# ============================================================================

SWITCHED_DIR      := $(BUILD)/switched
SWITCHED_SRC      := $(SWITCHED_DIR)/src
SWITCHED_PATCH    := eco/switched.patch
SWITCHED_DESIGN   := designs/antigua_rsmp_switched.json
SWITCHED_VARIANT  := switched
SWITCHED_RESULTS   = $(PNR_WORK)/results/sky130hd/antigua_rsmp/$(SWITCHED_VARIANT)
SWITCHED_LAYERS    = $(PNR_WORK)/objects/sky130hd/antigua_rsmp/$(SWITCHED_VARIANT)/final_layers.lyt

.PHONY: switched-src switched-synth switched switched-bench

# ----------------------------------------------------------------------------
# Patched copy of the frozen sources
# ----------------------------------------------------------------------------

switched-src: $(SWITCHED_SRC)/applied

$(SWITCHED_SRC)/applied: $(call content,switched_src,$(SWITCHED_PATCH) $(RTL_FILES) $(TB_FILES) $(wildcard tb/*.svh) $(wildcard model/*.py))
	rm -rf $(SWITCHED_SRC)
	mkdir -p $(SWITCHED_SRC)
	cp -r rtl tb model $(SWITCHED_SRC)/
	patch -d $(SWITCHED_SRC) -p1 --no-backup-if-mismatch < $(SWITCHED_PATCH)
	touch $@

SWITCHED_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('$(SWITCHED_DESIGN)'))['files']))")
SWITCHED_TB  = $(shell python3 -c "import json; print(' '.join(json.load(open('$(SWITCHED_DESIGN)'))['bench']['files']))")
SWITCHED_TESTS = $(shell python3 -c "import json; print(' '.join(a.split('=')[1] for a in json.load(open('$(SWITCHED_DESIGN)'))['bench']['plusargs']))")

# ----------------------------------------------------------------------------
# Testbench on the patched RTL
# ----------------------------------------------------------------------------

SWITCHED_BENCH := $(SWITCHED_DIR)/bench

$(SWITCHED_BENCH)/Vtb: $(SWITCHED_SRC)/applied $(call content,switched_bench,$(SWITCHED_DESIGN))
	@mkdir -p $(SWITCHED_BENCH)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
	  -DFUNCTIONAL -DUNIT_DELAY= --top-module $(TOP)_tb -I$(SWITCHED_SRC)/tb \
	  -Mdir $(SWITCHED_BENCH)/obj -o ../Vtb $(CELL_MODELS) $(SWITCHED_RTL) $(SWITCHED_TB) \
	  > $(SWITCHED_BENCH)/build.log 2>&1 || { tail -30 $(SWITCHED_BENCH)/build.log; exit 1; }

switched-bench: $(SWITCHED_BENCH)/Vtb
	@fail=0; for t in $(SWITCHED_TESTS); do \
	  $(SWITCHED_BENCH)/Vtb +test=$$t +period_ns=12.5 +verilator+quiet > $(SWITCHED_BENCH)/$$t.log 2>&1; \
	  last=$$(grep -v '^- ' $(SWITCHED_BENCH)/$$t.log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(SWITCHED_BENCH)/$$t.log; then \
	    echo "pass  $$t"; else echo "FAIL  $$t ($$last)"; fail=1; fi; \
	done; exit $$fail

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------

SWITCHED_SYNTH := $(SWITCHED_DIR)/synth

switched-synth: $(SWITCHED_SYNTH)/antigua_rsmp.v

$(SWITCHED_SYNTH)/antigua_rsmp.v: $(SWITCHED_SRC)/applied $(call content,switched_synth,tools/synth.tcl $(wildcard constraints/*.sdc))
	mkdir -p $(SWITCHED_SYNTH)/sdc
	cp constraints/*.sdc $(SWITCHED_SYNTH)/sdc/
	gatesyn tools/synth.tcl $(SWITCHED_SYNTH) $(SYNTH_TAPS) $(SYNTH_SDC) $(SWITCHED_RTL) \
	    > $(SWITCHED_SYNTH)/synth.log 2>&1 || { tail -20 $(SWITCHED_SYNTH)/synth.log; exit 1; }
	head -6 $(SWITCHED_SYNTH)/results.txt

# ----------------------------------------------------------------------------
# ECO on the release 1.0 layout, new cells or spares
# ----------------------------------------------------------------------------

# The released layout is the final one of make signoff, and the sign-off's
# parasitics of it time the nets that the ECO leaves alone
SWITCHED_START    = $(FINAL_RESULTS)/6_final.odb
SWITCHED_SPEF_DIR ?= $(PNR_ROOT)/build/signoff/antigua_rsmp/parasitics
SWITCHED_CORNERS  ?= ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
SWITCHED_MODES    ?= oct lidar shift capture
SWITCHED_MARGIN   ?= 0.05
SWITCHED_STYLE    ?= base
SWITCHED_RC       = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
SWITCHED_RC_RULES = ss_100C_1v60 $(SWITCHED_RC).max.calibre tt_025C_1v80 $(SWITCHED_RC).nom.calibre \
                    ff_n40C_1v95 $(SWITCHED_RC).min.calibre
SWITCHED_FILL     = $(PNR_WORK)/objects/sky130hd/antigua_rsmp/$(SWITCHED_VARIANT)/fill_signal.json
SWITCHED_HOOKS    = $(PNR_ROOT)/tools/switched.mk $(addprefix $(PNR_ROOT)/flow/,config.mk switched.tcl switched_netlist.tcl switched_cells.tcl route.tcl padding.tcl final_names.tcl fill_layers.py)

# The router's result depends on the thread count, so it is fixed
SWITCHED_FLOW = $(PNR_FLOW) FLOW_VARIANT=$(SWITCHED_VARIANT) NUM_CORES=4

switched: $(SWITCHED_RESULTS)/6_final.def $(SWITCHED_RESULTS)/6_final.gds

$(SWITCHED_FILL): $(PNR_ROOT)/flow/fill_layers.py
	mkdir -p $(dir $@)
	python3 $< $(FLOW_HOME)/platforms/sky130hd/fill.json met1 met2 met3 met4 > $@

$(SWITCHED_RESULTS)/6_1_fill.odb: $(SWITCHED_START) $(SWITCHED_FILL) \
    $(call content,switched_eco,$(SWITCHED_HOOKS) $(wildcard $(PNR_SDC_DIR)/*.sdc))
	@for corner in $(SWITCHED_CORNERS); do \
	  spef=$(SWITCHED_SPEF_DIR)/$$corner.spef; \
	  [ -f $$spef ] || { echo "switched: $$spef is missing; run make signoff first"; exit 1; }; \
	  [ $$spef -nt $(SWITCHED_START) ] || { echo "switched: $$spef is older than the released layout"; exit 1; }; \
	done
	mkdir -p $(SWITCHED_RESULTS)
	rm -f $@ $(SWITCHED_RESULTS)/6_final.*
	cp $(FINAL_RESULTS)/6_final.sdc $(SWITCHED_RESULTS)/6_1_fill.sdc
	$(SWITCHED_FLOW) run RUN_SCRIPT=$(PNR_ROOT)/flow/switched.tcl RUN_LOG_NAME_STEM=6_0_switched \
	  SWITCHED_INPUT=$(SWITCHED_START) \
	  SWITCHED_SPEF_DIR=$(SWITCHED_SPEF_DIR) \
	  SWITCHED_CORNERS="$(SWITCHED_CORNERS)" \
	  SWITCHED_LIB_DIR=$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib \
	  SWITCHED_MODES="$(SWITCHED_MODES)" \
	  SWITCHED_SDC_DIR=$(PNR_SDC_DIR) \
	  SWITCHED_MARGIN=$(SWITCHED_MARGIN) \
	  SWITCHED_STYLE=$(SWITCHED_STYLE) \
	  SWITCHED_RC_RULES="$(SWITCHED_RC_RULES)" \
	  SWITCHED_FILL_CONFIG=$(SWITCHED_FILL)
	@test -f $@

$(SWITCHED_RESULTS)/6_final.def: $(SWITCHED_RESULTS)/6_1_fill.odb
	cp $(SWITCHED_RESULTS)/6_1_fill.sdc $(SWITCHED_RESULTS)/6_final.sdc
	$(SWITCHED_FLOW) do-6_report

$(SWITCHED_LAYERS): $(PNR_ROOT)/flow/final_layers.tcl
	tclsh $< $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt $@

$(SWITCHED_RESULTS)/6_final.gds: $(SWITCHED_RESULTS)/6_final.def $(SWITCHED_LAYERS)
	$(SWITCHED_FLOW) do-gds KLAYOUT_TECH_FILE=$(SWITCHED_LAYERS)

# ----------------------------------------------------------------------------
# Project checks on the variant
# ----------------------------------------------------------------------------

SWITCHED_CHECKS := $(SWITCHED_DIR)/checks

.PHONY: switched-checks switched-scan-sim switched-xcheck switched-floorplan

switched-checks: switched-scan-sim switched-xcheck switched-floorplan

# Shift through the ECO netlist, whose chains must be those of release 1.0
switched-scan-sim: $(SWITCHED_RESULTS)/6_final.def
	mkdir -p $(SWITCHED_CHECKS)
	@test "$$($(SCAN_LENGTHS) | wc -w)" = 6 || { echo "switched: six chains not found in $(SCAN_CHAINS)"; exit 1; }
	printf '%s\n' $(SCAN_MODELS) $(SWITCHED_RESULTS)/6_final.v $(SCAN_BENCH) > $(SWITCHED_CHECKS)/scan.f
	$(SCAN_POPPY) $(SWITCHED_CHECKS)/scan.f > $(SWITCHED_CHECKS)/scan.log 2>&1 || \
	  { tail -20 $(SWITCHED_CHECKS)/scan.log; exit 1; }
	@sed -n '/^chain  length/,/passed, .* failed$$/p' $(SWITCHED_CHECKS)/scan.log
	@grep -qx '6 passed, 0 failed' $(SWITCHED_CHECKS)/scan.log

# Four-state reset of the patched synthesis and of the ECO netlist. With
# the new flag's reset cut, the STATUS read must turn unknown.
switched-xcheck: $(SWITCHED_SYNTH)/antigua_rsmp.v $(SWITCHED_RESULTS)/6_final.def
	$(MAKE) --no-print-directory xcheck XCHECK_DIR=$(abspath $(SWITCHED_CHECKS))/xcheck \
	  XCHECK_SYNTH=$(abspath $(SWITCHED_SYNTH))/antigua_rsmp.v XCHECK_FINAL=$(SWITCHED_RESULTS)/6_final.v
	python3 $(XCHECK_CUTTER) $(SWITCHED_SYNTH)/antigua_rsmp.v $(SWITCHED_CHECKS)/xcheck/cut_switched.v u_ahb.status_switched
	printf '%s\n' $(XCHECK_MODELS) $(SWITCHED_CHECKS)/xcheck/cut_switched.v $(XCHECK_BENCH) > $(SWITCHED_CHECKS)/xcheck/cut_switched.f
	! $(XCHECK_POPPY) $(SWITCHED_CHECKS)/xcheck/cut_switched.f > $(SWITCHED_CHECKS)/xcheck/cut_switched.log 2>&1
	@grep -q '^status read: unknown at' $(SWITCHED_CHECKS)/xcheck/cut_switched.log || \
	  { echo "switched: the STATUS read stayed known with the flag's reset cut"; exit 1; }
	@echo "switched: cut reset of the flag seen, $$(grep '^status read: unknown at' $(SWITCHED_CHECKS)/xcheck/cut_switched.log)"

# The new flops stand outside the chains; a metal-only variant names the
# spares it used
switched-floorplan: $(SWITCHED_RESULTS)/6_final.def
	python3 scripts/check_floorplan.py --def $(SWITCHED_RESULTS)/6_final.def \
	  $(if $(filter metal,$(SWITCHED_STYLE)),--used $(PNR_WORK)/reports/sky130hd/antigua_rsmp/$(SWITCHED_VARIANT)/switched_spares.rpt,--unscanned 'switched_*_reg')

# ----------------------------------------------------------------------------
# Picture of the change
# ----------------------------------------------------------------------------

.PHONY: switched-image

switched-image: $(SWITCHED_RESULTS)/6_final.def
	QT_QPA_PLATFORM=offscreen $(PNR_FLOW) run OPENROAD_EXE=$(shell command -v openroad) \
	  RUN_SCRIPT=$(PNR_ROOT)/flow/image.tcl RUN_LOG_NAME_STEM=image_area IMAGE_STAGE=6_final \
	  FLOW_VARIANT=$(SWITCHED_VARIANT) IMAGE_AREA="1540 960 1720 1120" IMAGE_HIGHLIGHT="switched_*"
	@echo "picture in $(PNR_WORK)/reports/sky130hd/antigua_rsmp/$(SWITCHED_VARIANT)/6_final_area.png"
