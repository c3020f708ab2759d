# ============================================================================
# fast.mk
# Release 3.0: synthesis, layout and checks of the 100 MHz grade
# ============================================================================

FAST_DIR      := $(BUILD)/fast
FAST_SRC      := $(FAST_DIR)/src
FAST_PATCH    := eco/fast.patch
FAST_SYNTH    := $(FAST_DIR)/synth
FAST_DESIGN   := designs/antigua_rsmp_fast.json
FAST_CFG      := signoff/antigua_rsmp_fast.toml
FAST_VARIANT  := fast
FAST_FINAL    := fast_eco
FAST_BASE     := $(FAST_DIR)/signoff-base
FAST_SIGNOFF  := $(BUILD)/signoff/antigua_rsmp_fast
FAST_SDC_DIR  := $(PNR_ROOT)/constraints/fast
FAST_PLACED    = $(PNR_WORK)/results/sky130hd/antigua_rsmp/$(FAST_VARIANT)/3_place.def
FAST_RESULTS   = $(PNR_WORK)/results/sky130hd/antigua_rsmp/$(FAST_FINAL)

FAST_RTL   = $(shell python3 -c "import json; print(' '.join(json.load(open('$(FAST_DESIGN)'))['files']))")
FAST_TB    = $(shell python3 -c "import json; print(' '.join(json.load(open('$(FAST_DESIGN)'))['bench']['files']))")
FAST_TESTS = $(shell python3 -c "import json; print(' '.join(a.split('=')[1] for a in json.load(open('$(FAST_DESIGN)'))['bench']['plusargs']))")

# Every layout recipe of the base runs again with the grade's settings,
# constraints, netlist, variants and folders
FAST_MAKE = $(MAKE) --no-print-directory \
  PNR_VARIANT=$(FAST_VARIANT) \
  PNR_CONFIG=$(PNR_ROOT)/flow/fast.mk \
  PNR_NETLIST=$(abspath $(FAST_SYNTH))/antigua_rsmp.v \
  PNR_SDC_DIR=$(FAST_SDC_DIR) \
  PNR_HOOKS_FLOORPLAN_EXTRA="$(PNR_ROOT)/flow/floorplan_fast.tcl $(PNR_ROOT)/flow/adc_padding.tcl \
    $(PNR_ROOT)/flow/pins_given.tcl $(abspath $(COMPACT_PLACED))" \
  SYNTH_DIR=$(FAST_SYNTH) \
  SYNTH_STAMP=fast_synth_inputs \
  SYNTH_SDC=constraints/fast/oct.sdc \
  SYNTH_RTL="$(FAST_RTL)" \
  ECO_VARIANT=$(FAST_FINAL) \
  ECO_HOOKS_EXTRA=$(PNR_ROOT)/flow/eco_gates.tcl \
  FINAL_VARIANT=$(FAST_FINAL) \
  EQ_PLACED_DIR=$(abspath $(FAST_DIR))/equivalence \
  SCAN_SIM_DIR=$(abspath $(FAST_DIR))/scan_sim \
  XCHECK_DIR=$(abspath $(FAST_DIR))/xcheck \
  XCHECK_SYNTH=$(abspath $(FAST_SYNTH))/antigua_rsmp.v \
  PATHS_SIGNOFF=$(FAST_SIGNOFF) \
  PATHS_DIR=$(FAST_DIR)/paths \
  PATHS_SDC_DIR=constraints/fast

.PHONY: fast-src fast-bench fast-synth fast-equivalence fast-place fast-equivalence-placed fast-early \
        fast-floorplan fast-layout fast-base fast-eco fast-clock fast-checks fast-scan-sim fast-xcheck \
        fast-image fast-paths fast-frozen

# ----------------------------------------------------------------------------
# Sources: release 1.1's with the speed patch
# ----------------------------------------------------------------------------

fast-src: $(FAST_SRC)/applied

$(FAST_SRC)/applied: $(SWITCHED_SRC)/applied $(call content,fast_src,$(FAST_PATCH))
	rm -rf $(FAST_SRC)
	mkdir -p $(FAST_SRC)
	cp -r $(SWITCHED_SRC)/rtl $(SWITCHED_SRC)/tb $(SWITCHED_SRC)/model $(FAST_SRC)/
	patch -d $(FAST_SRC) -p1 --no-backup-if-mismatch < $(FAST_PATCH)
	touch $@

# ----------------------------------------------------------------------------
# Testbench on the grade's RTL at 10 ns
# ----------------------------------------------------------------------------

FAST_BENCH := $(FAST_DIR)/bench

$(FAST_BENCH)/Vtb: $(FAST_SRC)/applied $(call content,fast_bench,$(FAST_DESIGN))
	@mkdir -p $(FAST_BENCH)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
	  -DFUNCTIONAL -DUNIT_DELAY= --top-module $(TOP)_tb -I$(FAST_SRC)/tb \
	  -Mdir $(FAST_BENCH)/obj -o ../Vtb $(CELL_MODELS) $(FAST_RTL) $(FAST_TB) \
	  > $(FAST_BENCH)/build.log 2>&1 || { tail -30 $(FAST_BENCH)/build.log; exit 1; }

fast-bench: $(FAST_BENCH)/Vtb
	@fail=0; for t in $(FAST_TESTS); do \
	  $(FAST_BENCH)/Vtb +test=$$t +period_ns=10 +verilator+quiet > $(FAST_BENCH)/$$t.log 2>&1; \
	  last=$$(grep -v '^- ' $(FAST_BENCH)/$$t.log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(FAST_BENCH)/$$t.log; then \
	    echo "pass  $$t"; else echo "FAIL  $$t ($$last)"; fail=1; fi; \
	done; exit $$fail

# ----------------------------------------------------------------------------
# Synthesis at 10 ns
# ----------------------------------------------------------------------------

fast-synth: fast-src
	$(FAST_MAKE) synth SYNTH_EXTRA="$(wildcard $(FAST_SDC_DIR)/*.sdc) $(FAST_SRC)/applied"

fast-equivalence: fast-synth
	$(FAST_MAKE) equivalence

# ----------------------------------------------------------------------------
# Placement and its checks
# ----------------------------------------------------------------------------

# The pins come from release 2.0's placed DEF
fast-place: fast-synth compact-place
	$(FAST_MAKE) place place-check

fast-equivalence-placed: fast-place
	$(FAST_MAKE) equivalence-placed

fast-early: fast-place
	signoff run $(FAST_CFG) --early $(FAST_PLACED) -D variant=$(FAST_VARIANT) -j 4 \
	  --out $(FAST_DIR)/signoff-early

# The grade's bounds: release 2.0's outline, and 65% to 70% at the start
fast-floorplan:
	python3 scripts/check_floorplan.py --level fast --def $(or $(FLOORPLAN_DEF),$(FAST_RESULTS)/6_final.def) \
	  --spares-report $(FAST_DIR)/spares.rpt

# ----------------------------------------------------------------------------
# Layout, parasitics of the routed base and the timing ECO
# ----------------------------------------------------------------------------

fast-layout: fast-synth compact-place
	$(FAST_MAKE) layout

fast-base:
	signoff run $(FAST_CFG) --only parasitics -D variant=$(FAST_VARIANT) -j 8 --out $(FAST_BASE)

fast-eco:
	$(FAST_MAKE) eco ECO_SPEF_DIR=$(abspath $(FAST_BASE))/parasitics

# Release 2.0's final layout, which [frozen] compares the grade with
fast-frozen:
	@if [ ! -f $(COMPACT_RESULTS)/6_final.def ]; then \
	  $(MAKE) --no-print-directory compact-layout && \
	  $(MAKE) --no-print-directory compact-base && \
	  $(MAKE) --no-print-directory compact-eco; \
	fi

# ----------------------------------------------------------------------------
# Project checks of the final layout
# ----------------------------------------------------------------------------

fast-clock:
	$(FAST_MAKE) -k clock-final CLOCK_SPEF_DIR=$(abspath $(FAST_SIGNOFF))/parasitics

fast-checks:
	@status=0; \
	$(FAST_MAKE) fast-scan-sim || status=1; \
	$(FAST_MAKE) fast-xcheck || status=1; \
	$(MAKE) --no-print-directory fast-floorplan || status=1; \
	exit $$status

# Shift through the final netlist, and a copy with one flop bypassed must
# fail. Run inside FAST_MAKE, so that the chain report is the grade's.
fast-scan-sim: $(FAST_RESULTS)/6_final.v $(SCAN_BENCH)
	mkdir -p $(SCAN_SIM_DIR)
	@test "$$($(SCAN_LENGTHS) | wc -w)" = 6 || { echo "fast: six chains not found in $(SCAN_CHAINS)"; exit 1; }
	python3 $(PNR_ROOT)/tests/scan/break_chain.py $(FAST_RESULTS)/6_final.v $(SCAN_SIM_DIR)/broken.v
	printf '%s\n' $(SCAN_MODELS) $(FAST_RESULTS)/6_final.v $(SCAN_BENCH) > $(SCAN_SIM_DIR)/final.f
	printf '%s\n' $(SCAN_MODELS) $(SCAN_SIM_DIR)/broken.v $(SCAN_BENCH) > $(SCAN_SIM_DIR)/broken.f
	$(SCAN_POPPY) $(SCAN_SIM_DIR)/final.f > $(SCAN_SIM_DIR)/final.log 2>&1 || \
	  { tail -20 $(SCAN_SIM_DIR)/final.log; exit 1; }
	@sed -n '/^chain  length/,/passed, .* failed$$/p' $(SCAN_SIM_DIR)/final.log
	@grep -qx '6 passed, 0 failed' $(SCAN_SIM_DIR)/final.log
	! $(SCAN_POPPY) $(SCAN_SIM_DIR)/broken.f > $(SCAN_SIM_DIR)/broken.log 2>&1
	@grep -qx '[0-5] passed, [1-6] failed' $(SCAN_SIM_DIR)/broken.log || \
	  { echo "fast: the bench did not fail on the broken chain"; exit 1; }
	@echo "fast: broken chain seen, $$(grep -x '[0-9] passed, [0-9] failed' $(SCAN_SIM_DIR)/broken.log)"

# Four-state reset of the synthesized and final netlists. With the reset of
# STATUS.SWITCHED cut, the STATUS read must turn unknown.
fast-xcheck:
	$(MAKE) --no-print-directory xcheck XCHECK_FINAL=$(FAST_RESULTS)/6_final.v
	python3 $(XCHECK_CUTTER) $(XCHECK_SYNTH) $(XCHECK_DIR)/cut_switched.v u_ahb.status_switched
	printf '%s\n' $(XCHECK_MODELS) $(XCHECK_DIR)/cut_switched.v $(XCHECK_BENCH) > $(XCHECK_DIR)/cut_switched.f
	! $(XCHECK_POPPY) $(XCHECK_DIR)/cut_switched.f > $(XCHECK_DIR)/cut_switched.log 2>&1
	@grep -q '^status read: unknown at' $(XCHECK_DIR)/cut_switched.log || \
	  { echo "fast: the STATUS read stayed known with the flag's reset cut"; exit 1; }
	@echo "fast: cut reset of the flag seen, $$(grep '^status read: unknown at' $(XCHECK_DIR)/cut_switched.log)"

# ----------------------------------------------------------------------------
# Pictures and paths
# ----------------------------------------------------------------------------

fast-image:
	$(FAST_MAKE) layout-image

fast-paths:
	$(FAST_MAKE) paths classes
