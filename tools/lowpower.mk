# ============================================================================
# lowpower.mk
# Release 4.0: synthesis, layout and checks of the power grade
# ============================================================================

LOWPOWER_DIR      := $(BUILD)/lowpower
LOWPOWER_SRC      := $(LOWPOWER_DIR)/src
LOWPOWER_PATCH    := eco/power.patch
LOWPOWER_SYNTH    := $(LOWPOWER_DIR)/synth
LOWPOWER_DESIGN   := designs/antigua_rsmp_lowpower.json
LOWPOWER_CFG      := signoff/antigua_rsmp_lowpower.toml
LOWPOWER_VARIANT  := lowpower
LOWPOWER_FINAL    := lowpower_eco
LOWPOWER_BASE     := $(LOWPOWER_DIR)/signoff-base
LOWPOWER_SIGNOFF  := $(BUILD)/signoff/antigua_rsmp_lowpower
LOWPOWER_SDC_DIR  := $(PNR_ROOT)/constraints/fast
LOWPOWER_PLACED    = $(PNR_WORK)/results/sky130hd/antigua_rsmp/$(LOWPOWER_VARIANT)/3_place.def
LOWPOWER_RESULTS   = $(PNR_WORK)/results/sky130hd/antigua_rsmp/$(LOWPOWER_FINAL)

LOWPOWER_RTL   = $(shell python3 -c "import json; print(' '.join(json.load(open('$(LOWPOWER_DESIGN)'))['files']))")
LOWPOWER_TB    = $(shell python3 -c "import json; print(' '.join(json.load(open('$(LOWPOWER_DESIGN)'))['bench']['files']))")
LOWPOWER_TESTS = $(shell python3 -c "import json; print(' '.join(a.split('=')[1] for a in json.load(open('$(LOWPOWER_DESIGN)'))['bench']['plusargs']))")

# The bench's own SRAM model, which checks every macro clock edge against
# its port's select, stands in for the kit's
LOWPOWER_SRAM_MODEL = $(LOWPOWER_SRC)/tb/rsmp_tb_sram.sv
LOWPOWER_CELL_MODELS = $(filter-out %/sky130_sram_1kbyte_1rw1r_32x256_8.v,$(CELL_MODELS)) $(LOWPOWER_SRAM_MODEL)

# Every layout recipe of the base runs again with the grade's settings,
# constraints, netlist, variants and folders
LOWPOWER_MAKE = $(MAKE) --no-print-directory \
  PNR_VARIANT=$(LOWPOWER_VARIANT) \
  PNR_CONFIG=$(PNR_ROOT)/flow/lowpower.mk \
  PNR_NETLIST=$(abspath $(LOWPOWER_SYNTH))/antigua_rsmp.v \
  PNR_SDC_DIR=$(LOWPOWER_SDC_DIR) \
  PNR_HOOKS_FLOORPLAN_EXTRA="$(PNR_ROOT)/flow/fast.mk $(PNR_ROOT)/flow/floorplan_fast.tcl $(PNR_ROOT)/flow/adc_padding.tcl \
    $(PNR_ROOT)/flow/pins_given.tcl $(abspath $(COMPACT_PLACED))" \
  PNR_HOOKS_PLACE_EXTRA=$(PNR_ROOT)/flow/port_gates.tcl \
  PNR_HOOKS_CTS_EXTRA="$(PNR_ROOT)/flow/cts_lowpower.tcl $(PNR_ROOT)/flow/power_recovery.tcl" \
  SYNTH_DIR=$(LOWPOWER_SYNTH) \
  SYNTH_STAMP=lowpower_synth_inputs \
  SYNTH_SDC=constraints/fast/oct.sdc \
  SYNTH_RTL="$(LOWPOWER_RTL)" \
  ECO_VARIANT=$(LOWPOWER_FINAL) \
  ECO_HOOKS_EXTRA=$(PNR_ROOT)/flow/eco_gates.tcl \
  FINAL_VARIANT=$(LOWPOWER_FINAL) \
  EQ_PLACED_DIR=$(abspath $(LOWPOWER_DIR))/equivalence \
  SCAN_SIM_DIR=$(abspath $(LOWPOWER_DIR))/scan_sim \
  XCHECK_DIR=$(abspath $(LOWPOWER_DIR))/xcheck \
  XCHECK_SYNTH=$(abspath $(LOWPOWER_SYNTH))/antigua_rsmp.v \
  PATHS_SIGNOFF=$(LOWPOWER_SIGNOFF) \
  PATHS_DIR=$(LOWPOWER_DIR)/paths \
  PATHS_SDC_DIR=constraints/fast

.PHONY: lowpower-src lowpower-bench lowpower-synth lowpower-equivalence lowpower-place lowpower-equivalence-placed \
        lowpower-early lowpower-floorplan lowpower-cts lowpower-layout lowpower-base lowpower-eco lowpower-clock lowpower-checks \
        lowpower-scan-sim lowpower-xcheck lowpower-image lowpower-paths lowpower-power lowpower-trial-report

# ----------------------------------------------------------------------------
# Sources: release 3.0's with the power patch
# ----------------------------------------------------------------------------

lowpower-src: $(LOWPOWER_SRC)/applied

$(LOWPOWER_SRC)/applied: $(FAST_SRC)/applied $(call content,lowpower_src,$(LOWPOWER_PATCH))
	rm -rf $(LOWPOWER_SRC)
	mkdir -p $(LOWPOWER_SRC)
	cp -r $(FAST_SRC)/rtl $(FAST_SRC)/tb $(FAST_SRC)/model $(LOWPOWER_SRC)/
	patch -d $(LOWPOWER_SRC) -p1 --no-backup-if-mismatch < $(LOWPOWER_PATCH)
	touch $@

# ----------------------------------------------------------------------------
# Testbench on the grade's RTL at 10 ns
# ----------------------------------------------------------------------------

LOWPOWER_BENCH := $(LOWPOWER_DIR)/bench

$(LOWPOWER_BENCH)/Vtb: $(LOWPOWER_SRC)/applied $(call content,lowpower_bench,$(LOWPOWER_DESIGN))
	@mkdir -p $(LOWPOWER_BENCH)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
	  -DFUNCTIONAL -DUNIT_DELAY= --top-module $(TOP)_tb -I$(LOWPOWER_SRC)/tb \
	  -Mdir $(LOWPOWER_BENCH)/obj -o ../Vtb $(LOWPOWER_CELL_MODELS) $(LOWPOWER_RTL) $(LOWPOWER_TB) \
	  > $(LOWPOWER_BENCH)/build.log 2>&1 || { tail -30 $(LOWPOWER_BENCH)/build.log; exit 1; }

lowpower-bench: $(LOWPOWER_BENCH)/Vtb
	@fail=0; for t in $(LOWPOWER_TESTS); do \
	  $(LOWPOWER_BENCH)/Vtb +test=$$t +period_ns=10 +verilator+quiet > $(LOWPOWER_BENCH)/$$t.log 2>&1; \
	  last=$$(grep -v '^- ' $(LOWPOWER_BENCH)/$$t.log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(LOWPOWER_BENCH)/$$t.log; then \
	    echo "pass  $$t"; else echo "FAIL  $$t ($$last)"; fail=1; fi; \
	done; exit $$fail

# ----------------------------------------------------------------------------
# Synthesis at 10 ns
# ----------------------------------------------------------------------------

lowpower-synth: lowpower-src
	$(LOWPOWER_MAKE) synth SYNTH_EXTRA="$(wildcard $(LOWPOWER_SDC_DIR)/*.sdc) $(LOWPOWER_SRC)/applied"

lowpower-equivalence: lowpower-synth
	$(LOWPOWER_MAKE) equivalence

# ----------------------------------------------------------------------------
# Placement and its checks
# ----------------------------------------------------------------------------

# The pins come from release 2.0's placed DEF
lowpower-place: lowpower-synth compact-place
	$(LOWPOWER_MAKE) place place-check

lowpower-equivalence-placed: lowpower-place
	$(LOWPOWER_MAKE) equivalence-placed

lowpower-early: lowpower-place
	signoff run $(LOWPOWER_CFG) --early $(LOWPOWER_PLACED) -D variant=$(LOWPOWER_VARIANT) -j 4 \
	  --out $(LOWPOWER_DIR)/signoff-early

# The grade's bounds: release 2.0's outline, and 65% to 70% at the start
lowpower-floorplan:
	python3 scripts/check_floorplan.py --level fast --def $(or $(FLOORPLAN_DEF),$(LOWPOWER_RESULTS)/6_final.def) \
	  --spares-report $(LOWPOWER_DIR)/spares.rpt

# ----------------------------------------------------------------------------
# Layout, parasitics of the routed base and the timing ECO
# ----------------------------------------------------------------------------

lowpower-cts: lowpower-synth compact-place
	$(LOWPOWER_MAKE) cts-trial

lowpower-layout: lowpower-synth compact-place
	$(LOWPOWER_MAKE) layout

lowpower-base:
	signoff run $(LOWPOWER_CFG) --only parasitics -D variant=$(LOWPOWER_VARIANT) -j 8 --out $(LOWPOWER_BASE)

lowpower-eco:
	$(LOWPOWER_MAKE) eco ECO_SPEF_DIR=$(abspath $(LOWPOWER_BASE))/parasitics

# ----------------------------------------------------------------------------
# Project checks of the final layout
# ----------------------------------------------------------------------------

lowpower-clock:
	$(LOWPOWER_MAKE) -k clock-final CLOCK_SPEF_DIR=$(abspath $(LOWPOWER_SIGNOFF))/parasitics

lowpower-checks:
	@status=0; \
	$(LOWPOWER_MAKE) lowpower-scan-sim || status=1; \
	$(LOWPOWER_MAKE) lowpower-xcheck || status=1; \
	$(MAKE) --no-print-directory lowpower-floorplan || status=1; \
	exit $$status

# Shift through the final netlist, and a copy with one flop bypassed must
# fail. Run inside LOWPOWER_MAKE, so that the chain report is the grade's.
lowpower-scan-sim: $(LOWPOWER_RESULTS)/6_final.v $(SCAN_BENCH)
	mkdir -p $(SCAN_SIM_DIR)
	@test "$$($(SCAN_LENGTHS) | wc -w)" = 6 || { echo "lowpower: six chains not found in $(SCAN_CHAINS)"; exit 1; }
	python3 $(PNR_ROOT)/tests/scan/break_chain.py $(LOWPOWER_RESULTS)/6_final.v $(SCAN_SIM_DIR)/broken.v
	printf '%s\n' $(SCAN_MODELS) $(LOWPOWER_RESULTS)/6_final.v $(SCAN_BENCH) > $(SCAN_SIM_DIR)/final.f
	printf '%s\n' $(SCAN_MODELS) $(SCAN_SIM_DIR)/broken.v $(SCAN_BENCH) > $(SCAN_SIM_DIR)/broken.f
	$(SCAN_POPPY) $(SCAN_SIM_DIR)/final.f > $(SCAN_SIM_DIR)/final.log 2>&1 || \
	  { tail -20 $(SCAN_SIM_DIR)/final.log; exit 1; }
	@sed -n '/^chain  length/,/passed, .* failed$$/p' $(SCAN_SIM_DIR)/final.log
	@grep -qx '6 passed, 0 failed' $(SCAN_SIM_DIR)/final.log
	! $(SCAN_POPPY) $(SCAN_SIM_DIR)/broken.f > $(SCAN_SIM_DIR)/broken.log 2>&1
	@grep -qx '[0-5] passed, [1-6] failed' $(SCAN_SIM_DIR)/broken.log || \
	  { echo "lowpower: the bench did not fail on the broken chain"; exit 1; }
	@echo "lowpower: broken chain seen, $$(grep -x '[0-9] passed, [0-9] failed' $(SCAN_SIM_DIR)/broken.log)"

# Four-state reset of the synthesized and final netlists. With the reset of
# STATUS.SWITCHED cut, the STATUS read must turn unknown.
lowpower-xcheck:
	$(MAKE) --no-print-directory xcheck XCHECK_FINAL=$(LOWPOWER_RESULTS)/6_final.v
	python3 $(XCHECK_CUTTER) $(XCHECK_SYNTH) $(XCHECK_DIR)/cut_switched.v u_ahb.status_switched
	printf '%s\n' $(XCHECK_MODELS) $(XCHECK_DIR)/cut_switched.v $(XCHECK_BENCH) > $(XCHECK_DIR)/cut_switched.f
	! $(XCHECK_POPPY) $(XCHECK_DIR)/cut_switched.f > $(XCHECK_DIR)/cut_switched.log 2>&1
	@grep -q '^status read: unknown at' $(XCHECK_DIR)/cut_switched.log || \
	  { echo "lowpower: the STATUS read stayed known with the flag's reset cut"; exit 1; }
	@echo "lowpower: cut reset of the flag seen, $$(grep '^status read: unknown at' $(XCHECK_DIR)/cut_switched.log)"

# ----------------------------------------------------------------------------
# Pictures, paths and power
# ----------------------------------------------------------------------------

lowpower-image:
	$(LOWPOWER_MAKE) layout-image

lowpower-paths:
	$(LOWPOWER_MAKE) paths classes gated

# Power by group from the sign-off's instance report, beside release 3.0's
lowpower-power:
	python3 scripts/power_groups.py $(LOWPOWER_SIGNOFF) \
	  $(if $(wildcard $(FAST_SIGNOFF)/power/instances.tsv),--against $(FAST_SIGNOFF))

# The class table, the port gates, macro input hold and the ADC window on
# the tree stage's database with the placement estimate, at each corner
LOWPOWER_TRIAL_DIR = $(LOWPOWER_DIR)/trial

lowpower-trial-report:
	mkdir -p $(LOWPOWER_TRIAL_DIR)
	$(LOWPOWER_MAKE) pnr-run-classes
	@for corner in $(GATED_CORNERS); do \
	  REPORT_CORNER=$$corner REPORT_FILE=$(abspath $(LOWPOWER_TRIAL_DIR))/gated_$$corner.rpt \
	  REPORT_LIBERTY="$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$$corner.lib $(PNR_CLOCK_SRAM)" \
	  REPORT_DB=$(PNR_WORK)/results/sky130hd/antigua_rsmp/$(LOWPOWER_VARIANT)/4_cts.odb \
	  REPORT_RC=$(FLOW_HOME)/platforms/sky130hd/setRC.tcl REPORT_SDC=$(LOWPOWER_SDC_DIR)/oct.sdc \
	  $(PNR_EXE) -exit flow/report_gated.tcl > $(LOWPOWER_TRIAL_DIR)/gated_$$corner.log 2>&1 \
	  || { tail -5 $(LOWPOWER_TRIAL_DIR)/gated_$$corner.log; exit 1; }; \
	done
	@cat $(PNR_WORK)/reports/sky130hd/antigua_rsmp/$(LOWPOWER_VARIANT)/classes_4_cts_oct.rpt \
	  $(foreach corner,$(GATED_CORNERS),$(LOWPOWER_TRIAL_DIR)/gated_$(corner).rpt)
