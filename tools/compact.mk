# ============================================================================
# compact.mk
# Release 2.0: synthesis, layout and checks of the compact derivative
# ============================================================================

COMPACT_DIR      := $(BUILD)/compact
COMPACT_SYNTH    := $(COMPACT_DIR)/synth
COMPACT_DESIGN   := designs/antigua_rsmp_compact.json
COMPACT_CFG      := signoff/antigua_rsmp_compact.toml
COMPACT_VARIANT  := compact
COMPACT_FINAL    := compact_eco
COMPACT_BASE     := $(COMPACT_DIR)/signoff-base
COMPACT_SIGNOFF  := $(BUILD)/signoff/antigua_rsmp_compact
COMPACT_PLACED    = $(PNR_WORK)/results/sky130hd/antigua_rsmp/$(COMPACT_VARIANT)/3_place.def
COMPACT_RESULTS   = $(PNR_WORK)/results/sky130hd/antigua_rsmp/$(COMPACT_FINAL)

COMPACT_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('$(COMPACT_DESIGN)'))['files']))")

# Every layout recipe of the base runs again with the derivative's
# settings, netlist, variants and folders
COMPACT_MAKE = $(MAKE) --no-print-directory \
  PNR_VARIANT=$(COMPACT_VARIANT) \
  PNR_CONFIG=$(PNR_ROOT)/flow/compact.mk \
  PNR_NETLIST=$(abspath $(COMPACT_SYNTH))/antigua_rsmp.v \
  SYNTH_DIR=$(COMPACT_SYNTH) \
  SYNTH_STAMP=compact_synth_inputs \
  SYNTH_RTL="$(COMPACT_RTL)" \
  ECO_VARIANT=$(COMPACT_FINAL) \
  FINAL_VARIANT=$(COMPACT_FINAL) \
  EQ_PLACED_DIR=$(abspath $(COMPACT_DIR))/equivalence \
  SCAN_SIM_DIR=$(abspath $(COMPACT_DIR))/scan_sim \
  XCHECK_DIR=$(abspath $(COMPACT_DIR))/xcheck \
  XCHECK_SYNTH=$(abspath $(COMPACT_SYNTH))/antigua_rsmp.v

.PHONY: compact-synth compact-equivalence compact-place compact-equivalence-placed compact-early \
        compact-floorplan compact-layout compact-base compact-eco compact-clock compact-checks \
        compact-scan-sim compact-xcheck compact-image

# ----------------------------------------------------------------------------
# Synthesis of the patched sources
# ----------------------------------------------------------------------------

compact-synth: switched-src
	$(COMPACT_MAKE) synth

compact-equivalence: compact-synth
	$(COMPACT_MAKE) equivalence

# ----------------------------------------------------------------------------
# Placement and its checks
# ----------------------------------------------------------------------------

compact-place: compact-synth
	$(COMPACT_MAKE) place place-check

compact-equivalence-placed: compact-place
	$(COMPACT_MAKE) equivalence-placed

compact-early: compact-place
	signoff run $(COMPACT_CFG) --early $(COMPACT_PLACED) -D variant=$(COMPACT_VARIANT) -j 4 \
	  --out $(COMPACT_DIR)/signoff-early

# The derivative's own bounds: 65% and the aspect of its outline
compact-floorplan:
	python3 scripts/check_floorplan.py --level compact --def $(or $(FLOORPLAN_DEF),$(COMPACT_RESULTS)/6_final.def) \
	  --spares-report $(COMPACT_DIR)/spares.rpt

# ----------------------------------------------------------------------------
# Layout, parasitics of the routed base and the timing ECO
# ----------------------------------------------------------------------------

compact-layout: compact-synth
	$(COMPACT_MAKE) layout

compact-base:
	signoff run $(COMPACT_CFG) --only parasitics -D variant=$(COMPACT_VARIANT) -j 8 --out $(COMPACT_BASE)

compact-eco:
	$(COMPACT_MAKE) eco ECO_SPEF_DIR=$(abspath $(COMPACT_BASE))/parasitics

# ----------------------------------------------------------------------------
# Project checks of the final layout
# ----------------------------------------------------------------------------

compact-clock:
	$(COMPACT_MAKE) -k clock-final CLOCK_SPEF_DIR=$(abspath $(COMPACT_SIGNOFF))/parasitics

compact-checks:
	@status=0; \
	$(COMPACT_MAKE) compact-scan-sim || status=1; \
	$(COMPACT_MAKE) compact-xcheck || status=1; \
	$(MAKE) --no-print-directory compact-floorplan || status=1; \
	exit $$status

# Shift through the final netlist, and a copy with one flop bypassed must
# fail. Run inside COMPACT_MAKE, so that the chain report is the variant's.
compact-scan-sim: $(COMPACT_RESULTS)/6_final.v $(SCAN_BENCH)
	mkdir -p $(SCAN_SIM_DIR)
	@test "$$($(SCAN_LENGTHS) | wc -w)" = 6 || { echo "compact: six chains not found in $(SCAN_CHAINS)"; exit 1; }
	python3 $(PNR_ROOT)/tests/scan/break_chain.py $(COMPACT_RESULTS)/6_final.v $(SCAN_SIM_DIR)/broken.v
	printf '%s\n' $(SCAN_MODELS) $(COMPACT_RESULTS)/6_final.v $(SCAN_BENCH) > $(SCAN_SIM_DIR)/final.f
	printf '%s\n' $(SCAN_MODELS) $(SCAN_SIM_DIR)/broken.v $(SCAN_BENCH) > $(SCAN_SIM_DIR)/broken.f
	$(SCAN_POPPY) $(SCAN_SIM_DIR)/final.f > $(SCAN_SIM_DIR)/final.log 2>&1 || \
	  { tail -20 $(SCAN_SIM_DIR)/final.log; exit 1; }
	@sed -n '/^chain  length/,/passed, .* failed$$/p' $(SCAN_SIM_DIR)/final.log
	@grep -qx '6 passed, 0 failed' $(SCAN_SIM_DIR)/final.log
	! $(SCAN_POPPY) $(SCAN_SIM_DIR)/broken.f > $(SCAN_SIM_DIR)/broken.log 2>&1
	@grep -qx '[0-5] passed, [1-6] failed' $(SCAN_SIM_DIR)/broken.log || \
	  { echo "compact: the bench did not fail on the broken chain"; exit 1; }
	@echo "compact: broken chain seen, $$(grep -x '[0-9] passed, [0-9] failed' $(SCAN_SIM_DIR)/broken.log)"

# Four-state reset of the synthesized and final netlists. With the reset of
# STATUS.SWITCHED cut, the STATUS read must turn unknown. Run inside
# COMPACT_MAKE, so that the folders are the variant's.
compact-xcheck:
	$(MAKE) --no-print-directory xcheck XCHECK_FINAL=$(COMPACT_RESULTS)/6_final.v
	python3 $(XCHECK_CUTTER) $(XCHECK_SYNTH) $(XCHECK_DIR)/cut_switched.v u_ahb.status_switched
	printf '%s\n' $(XCHECK_MODELS) $(XCHECK_DIR)/cut_switched.v $(XCHECK_BENCH) > $(XCHECK_DIR)/cut_switched.f
	! $(XCHECK_POPPY) $(XCHECK_DIR)/cut_switched.f > $(XCHECK_DIR)/cut_switched.log 2>&1
	@grep -q '^status read: unknown at' $(XCHECK_DIR)/cut_switched.log || \
	  { echo "compact: the STATUS read stayed known with the flag's reset cut"; exit 1; }
	@echo "compact: cut reset of the flag seen, $$(grep '^status read: unknown at' $(XCHECK_DIR)/cut_switched.log)"

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

compact-image:
	$(COMPACT_MAKE) layout-image
