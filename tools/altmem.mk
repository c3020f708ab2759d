# ============================================================================
# altmem.mk
# Release 5.0: views, synthesis, layout and checks on the second SRAM
# ============================================================================

ALTMEM_DIR      := $(BUILD)/altmem
ALTMEM_SRC      := $(ALTMEM_DIR)/src
ALTMEM_PATCH    := eco/altmem.patch
ALTMEM_SYNTH    := $(ALTMEM_DIR)/synth
ALTMEM_DESIGN   := designs/antigua_rsmp_altmem.json
ALTMEM_CFG      := signoff/antigua_rsmp_altmem.toml
ALTMEM_VARIANT  := altmem
ALTMEM_FINAL    := altmem_eco
ALTMEM_BASE     := $(ALTMEM_DIR)/signoff-base
ALTMEM_SIGNOFF  := $(BUILD)/signoff/antigua_rsmp_altmem
ALTMEM_SDC_DIR  := $(PNR_ROOT)/constraints/altmem
ALTMEM_PLACED    = $(PNR_WORK)/results/sky130hd/antigua_rsmp/$(ALTMEM_VARIANT)/3_place.def
ALTMEM_RESULTS   = $(PNR_WORK)/results/sky130hd/antigua_rsmp/$(ALTMEM_FINAL)

ALTMEM_RTL   = $(shell python3 -c "import json; print(' '.join(json.load(open('$(ALTMEM_DESIGN)'))['files']))")
ALTMEM_TB    = $(shell python3 -c "import json; print(' '.join(json.load(open('$(ALTMEM_DESIGN)'))['bench']['files']))")
ALTMEM_TESTS = $(shell python3 -c "import json; print(' '.join(a.split('=')[1] for a in json.load(open('$(ALTMEM_DESIGN)'))['bench']['plusargs']))")

# ----------------------------------------------------------------------------
# Macro views
# ----------------------------------------------------------------------------

# Derived at build time from the kit's files; the slow view is the slow
# process scaled to the cells' ss delay
ALTMEM_MACRO     := sram_1rw1r_32_256_8_sky130
ALTMEM_VIEWS     := $(PNR_WORK)/sram_altmem
ALTMEM_LEF       := $(ALTMEM_VIEWS)/$(ALTMEM_MACRO).lef
ALTMEM_LIB_SLOW  := $(ALTMEM_VIEWS)/$(ALTMEM_MACRO)_slow.lib
ALTMEM_LIB_TYP   := $(ALTMEM_VIEWS)/$(ALTMEM_MACRO)_typical.lib
ALTMEM_LIB_FAST  := $(ALTMEM_VIEWS)/$(ALTMEM_MACRO)_fast.lib
ALTMEM_KIT_MODEL := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/$(ALTMEM_MACRO).v

# The bench's own SRAM model stands in for the kit's in the bench; the
# netlist simulations of scan and reset take the kit's model of the macro
ALTMEM_SRAM_MODEL   = $(ALTMEM_SRC)/tb/rsmp_tb_sram.sv
ALTMEM_CELL_MODELS  = $(filter-out %/sky130_sram_1kbyte_1rw1r_32x256_8.v,$(CELL_MODELS)) $(ALTMEM_SRAM_MODEL)
ALTMEM_SIM_MODELS   = $(subst sky130_sram_1kbyte_1rw1r_32x256_8.v,$(ALTMEM_MACRO).v,$(SCAN_MODELS))

# Every layout recipe of the base runs again with the level's settings,
# views, constraints, netlist, variants and folders
ALTMEM_MAKE = $(MAKE) --no-print-directory \
  PNR_VARIANT=$(ALTMEM_VARIANT) \
  PNR_CONFIG=$(PNR_ROOT)/flow/altmem.mk \
  PNR_NETLIST=$(abspath $(ALTMEM_SYNTH))/antigua_rsmp.v \
  PNR_SDC_DIR=$(ALTMEM_SDC_DIR) \
  PNR_SRAM=$(ALTMEM_LEF) \
  PNR_SRAM_VIEWS="python3 $(PNR_ROOT)/flow/altmem_views.py" \
  PNR_SRAM_INPUT=$(PNR_ROOT)/flow/altmem_views.py \
  PNR_CLOCK_SRAM_ss=$(ALTMEM_LIB_SLOW) \
  PNR_CLOCK_SRAM_tt=$(ALTMEM_LIB_TYP) \
  PNR_CLOCK_SRAM_ff=$(ALTMEM_LIB_FAST) \
  PNR_HOOKS_FLOORPLAN_EXTRA="$(PNR_ROOT)/flow/lowpower.mk $(PNR_ROOT)/flow/fast.mk $(PNR_ROOT)/flow/floorplan_fast.tcl \
    $(PNR_ROOT)/flow/adc_padding.tcl $(PNR_ROOT)/flow/pins_moved.tcl $(PNR_ROOT)/flow/pdn_altmem.tcl \
    $(PNR_ROOT)/flow/macro_feed.tcl $(PNR_ROOT)/flow/route_altmem.tcl $(ALTMEM_LEF) $(abspath $(COMPACT_PLACED))" \
  PNR_HOOKS_PLACE_EXTRA="$(PNR_ROOT)/flow/port_gates.tcl $(PNR_ROOT)/flow/place_altmem.tcl $(PNR_ROOT)/flow/port_buffers.tcl" \
  PNR_HOOKS_CTS_EXTRA="$(PNR_ROOT)/flow/cts_lowpower.tcl $(PNR_ROOT)/flow/power_recovery.tcl $(ALTMEM_LIB_SLOW) $(ALTMEM_LIB_FAST)" \
  SRAM_LIB=$(ALTMEM_LIB_SLOW) \
  SRAM_LEF=$(ALTMEM_LEF) \
  SRAM_MODEL=$(ALTMEM_KIT_MODEL) \
  SYNTH_DIR=$(ALTMEM_SYNTH) \
  SYNTH_STAMP=altmem_synth_inputs \
  SYNTH_SDC=constraints/altmem/oct.sdc \
  SYNTH_RTL="$(ALTMEM_RTL)" \
  SCAN_MODELS="$(ALTMEM_SIM_MODELS)" \
  XCHECK_MODELS="$(ALTMEM_SIM_MODELS)" \
  ECO_VARIANT=$(ALTMEM_FINAL) \
  ECO_HOOKS_EXTRA="$(PNR_ROOT)/flow/eco_gates.tcl $(ALTMEM_LIB_SLOW) $(ALTMEM_LIB_FAST)" \
  ECO_MACRO_LIB_ss_100C_1v60=$(ALTMEM_LIB_SLOW) \
  ECO_MACRO_LIB_tt_025C_1v80=$(ALTMEM_LIB_TYP) \
  ECO_MACRO_LIB_ff_n40C_1v95=$(ALTMEM_LIB_FAST) \
  FINAL_VARIANT=$(ALTMEM_FINAL) \
  EQ_PLACED_DIR=$(abspath $(ALTMEM_DIR))/equivalence \
  SCAN_SIM_DIR=$(abspath $(ALTMEM_DIR))/scan_sim \
  XCHECK_DIR=$(abspath $(ALTMEM_DIR))/xcheck \
  XCHECK_SYNTH=$(abspath $(ALTMEM_SYNTH))/antigua_rsmp.v

.PHONY: altmem-views altmem-views-check altmem-src altmem-bench altmem-gate-fault altmem-synth altmem-equivalence \
        altmem-place altmem-equivalence-placed altmem-early altmem-floorplan altmem-cts altmem-layout altmem-base \
        altmem-eco altmem-clock altmem-checks altmem-scan-sim altmem-xcheck altmem-image altmem-paths altmem-power \
        altmem-trial-report

altmem-views:
	$(ALTMEM_MAKE) $(ALTMEM_LEF)

# The derived views against the kit's GDS, model and technology LEF. A copy
# of the LEF with one pin dropped must fail.
ALTMEM_VIEWS_CHECK = $(ALTMEM_DIR)/views_check

altmem-views-check: altmem-views
	mkdir -p $(ALTMEM_VIEWS_CHECK)
	python3 scripts/check_altmem_views.py --views $(ALTMEM_VIEWS)
	awk '/^ *PIN addr0\[3\]$$/ {skip = 1} !skip {print} skip && /^ *END addr0\[3\]$$/ {skip = 0}' \
	  $(ALTMEM_LEF) > $(ALTMEM_VIEWS_CHECK)/dropped_pin.lef
	! python3 scripts/check_altmem_views.py --views $(ALTMEM_VIEWS) --lef $(ALTMEM_VIEWS_CHECK)/dropped_pin.lef \
	  > $(ALTMEM_VIEWS_CHECK)/dropped_pin.log 2>&1
	@grep -q '^FAIL pins .*addr0\[3\]' $(ALTMEM_VIEWS_CHECK)/dropped_pin.log || \
	  { echo "altmem: the views check did not fail on the dropped pin"; exit 1; }
	@echo "altmem: dropped pin seen, $$(tail -1 $(ALTMEM_VIEWS_CHECK)/dropped_pin.log)"

# ----------------------------------------------------------------------------
# Sources: release 4.0's with the memory patch
# ----------------------------------------------------------------------------

altmem-src: $(ALTMEM_SRC)/applied

$(ALTMEM_SRC)/applied: $(LOWPOWER_SRC)/applied $(call content,altmem_src,$(ALTMEM_PATCH))
	rm -rf $(ALTMEM_SRC)
	mkdir -p $(ALTMEM_SRC)
	cp -r $(LOWPOWER_SRC)/rtl $(LOWPOWER_SRC)/tb $(LOWPOWER_SRC)/model $(ALTMEM_SRC)/
	patch -d $(ALTMEM_SRC) -p1 --no-backup-if-mismatch < $(ALTMEM_PATCH)
	touch $@

# ----------------------------------------------------------------------------
# Testbench on the level's RTL at 10 ns
# ----------------------------------------------------------------------------

ALTMEM_BENCH := $(ALTMEM_DIR)/bench

$(ALTMEM_BENCH)/Vtb: $(ALTMEM_SRC)/applied $(call content,altmem_bench,$(ALTMEM_DESIGN))
	@mkdir -p $(ALTMEM_BENCH)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
	  -DFUNCTIONAL -DUNIT_DELAY= --top-module $(TOP)_tb -I$(ALTMEM_SRC)/tb \
	  -Mdir $(ALTMEM_BENCH)/obj -o ../Vtb $(ALTMEM_CELL_MODELS) $(ALTMEM_RTL) $(ALTMEM_TB) \
	  > $(ALTMEM_BENCH)/build.log 2>&1 || { tail -30 $(ALTMEM_BENCH)/build.log; exit 1; }

altmem-bench: $(ALTMEM_BENCH)/Vtb
	@fail=0; for t in $(ALTMEM_TESTS); do \
	  $(ALTMEM_BENCH)/Vtb +test=$$t +period_ns=10 +verilator+quiet > $(ALTMEM_BENCH)/$$t.log 2>&1; \
	  last=$$(grep -v '^- ' $(ALTMEM_BENCH)/$$t.log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(ALTMEM_BENCH)/$$t.log; then \
	    echo "pass  $$t"; else echo "FAIL  $$t ($$last)"; fail=1; fi; \
	done; exit $$fail

# With one port gate's test enable tied low, the scan run must fail on
# that port
altmem-gate-fault: $(ALTMEM_SRC)/applied
	python3 tests/gates/test_enable_fault.py $(ALTMEM_DIR)/gate_fault

# ----------------------------------------------------------------------------
# Synthesis at 10 ns
# ----------------------------------------------------------------------------

altmem-synth: altmem-src altmem-views
	$(ALTMEM_MAKE) synth SYNTH_EXTRA="$(wildcard $(ALTMEM_SDC_DIR)/*.sdc) $(ALTMEM_SRC)/applied $(ALTMEM_LIB_SLOW) $(ALTMEM_LEF)"

altmem-equivalence: altmem-synth
	$(ALTMEM_MAKE) equivalence

# ----------------------------------------------------------------------------
# Placement and its checks
# ----------------------------------------------------------------------------

# The pins come from release 2.0's placed DEF
altmem-place: altmem-synth compact-place
	$(ALTMEM_MAKE) place place-check

altmem-equivalence-placed: altmem-place
	$(ALTMEM_MAKE) equivalence-placed

altmem-early: altmem-place
	signoff run $(ALTMEM_CFG) --early $(ALTMEM_PLACED) -D variant=$(ALTMEM_VARIANT) -j 4 \
	  --out $(ALTMEM_DIR)/signoff-early

# The level's bounds: its own outline within the die-area goal, 63% to 68%
# at the start, about 2.1 to one
altmem-floorplan:
	python3 scripts/check_floorplan.py --level altmem --def $(or $(FLOORPLAN_DEF),$(ALTMEM_RESULTS)/6_final.def) \
	  --spares-report $(ALTMEM_DIR)/spares.rpt

# ----------------------------------------------------------------------------
# Layout, parasitics of the routed base and the timing ECO
# ----------------------------------------------------------------------------

altmem-cts: altmem-synth compact-place
	$(ALTMEM_MAKE) cts-trial

altmem-layout: altmem-synth compact-place
	$(ALTMEM_MAKE) layout

altmem-base:
	signoff run $(ALTMEM_CFG) --only parasitics -D variant=$(ALTMEM_VARIANT) -j 8 --out $(ALTMEM_BASE)

altmem-eco:
	$(ALTMEM_MAKE) eco ECO_SPEF_DIR=$(abspath $(ALTMEM_BASE))/parasitics

# ----------------------------------------------------------------------------
# Project checks of the final layout
# ----------------------------------------------------------------------------

altmem-clock:
	$(ALTMEM_MAKE) -k clock-final CLOCK_SPEF_DIR=$(abspath $(ALTMEM_SIGNOFF))/parasitics

altmem-checks:
	@status=0; \
	$(ALTMEM_MAKE) altmem-scan-sim || status=1; \
	$(ALTMEM_MAKE) altmem-xcheck || status=1; \
	$(MAKE) --no-print-directory altmem-floorplan || status=1; \
	exit $$status

# Shift through the final netlist, and a copy with one flop bypassed must
# fail. Run inside ALTMEM_MAKE, so that the chain report is the level's.
altmem-scan-sim: $(ALTMEM_RESULTS)/6_final.v $(SCAN_BENCH)
	mkdir -p $(SCAN_SIM_DIR)
	@test "$$($(SCAN_LENGTHS) | wc -w)" = 6 || { echo "altmem: six chains not found in $(SCAN_CHAINS)"; exit 1; }
	python3 $(PNR_ROOT)/tests/scan/break_chain.py $(ALTMEM_RESULTS)/6_final.v $(SCAN_SIM_DIR)/broken.v
	printf '%s\n' $(SCAN_MODELS) $(ALTMEM_RESULTS)/6_final.v $(SCAN_BENCH) > $(SCAN_SIM_DIR)/final.f
	printf '%s\n' $(SCAN_MODELS) $(SCAN_SIM_DIR)/broken.v $(SCAN_BENCH) > $(SCAN_SIM_DIR)/broken.f
	$(SCAN_POPPY) $(SCAN_SIM_DIR)/final.f > $(SCAN_SIM_DIR)/final.log 2>&1 || \
	  { tail -20 $(SCAN_SIM_DIR)/final.log; exit 1; }
	@sed -n '/^chain  length/,/passed, .* failed$$/p' $(SCAN_SIM_DIR)/final.log
	@grep -qx '6 passed, 0 failed' $(SCAN_SIM_DIR)/final.log
	! $(SCAN_POPPY) $(SCAN_SIM_DIR)/broken.f > $(SCAN_SIM_DIR)/broken.log 2>&1
	@grep -qx '[0-5] passed, [1-6] failed' $(SCAN_SIM_DIR)/broken.log || \
	  { echo "altmem: the bench did not fail on the broken chain"; exit 1; }
	@echo "altmem: broken chain seen, $$(grep -x '[0-9] passed, [0-9] failed' $(SCAN_SIM_DIR)/broken.log)"

# Four-state reset of the synthesized and final netlists. With the reset of
# STATUS.SWITCHED cut, the STATUS read must turn unknown.
altmem-xcheck:
	$(MAKE) --no-print-directory xcheck XCHECK_FINAL=$(ALTMEM_RESULTS)/6_final.v
	python3 $(XCHECK_CUTTER) $(XCHECK_SYNTH) $(XCHECK_DIR)/cut_switched.v u_ahb.status_switched
	printf '%s\n' $(XCHECK_MODELS) $(XCHECK_DIR)/cut_switched.v $(XCHECK_BENCH) > $(XCHECK_DIR)/cut_switched.f
	! $(XCHECK_POPPY) $(XCHECK_DIR)/cut_switched.f > $(XCHECK_DIR)/cut_switched.log 2>&1
	@grep -q '^status read: unknown at' $(XCHECK_DIR)/cut_switched.log || \
	  { echo "altmem: the STATUS read stayed known with the flag's reset cut"; exit 1; }
	@echo "altmem: cut reset of the flag seen, $$(grep '^status read: unknown at' $(XCHECK_DIR)/cut_switched.log)"

# ----------------------------------------------------------------------------
# Pictures, paths and power
# ----------------------------------------------------------------------------

altmem-image:
	$(ALTMEM_MAKE) layout-image

ALTMEM_PATHS_DIR   = $(ALTMEM_DIR)/paths
ALTMEM_LIB_ss_100C_1v60 = $(ALTMEM_LIB_SLOW)
ALTMEM_LIB_tt_025C_1v80 = $(ALTMEM_LIB_TYP)
ALTMEM_LIB_ff_n40C_1v95 = $(ALTMEM_LIB_FAST)

# The class table, the port gates, macro input hold and the ADC window at
# each corner, from the layout and parasitics of the level's sign-off run,
# each corner with its own view of the macro
altmem-paths:
	@mkdir -p $(ALTMEM_PATHS_DIR)
	REPORT_MODE=oct REPORT_STAGE=signoff REPORT_SDC=constraints/altmem/oct.sdc \
	  REPORT_DB=$(ALTMEM_SIGNOFF)/layout/final.odb REPORT_SPEF=$(ALTMEM_SIGNOFF)/parasitics/ss_100C_1v60.spef \
	  REPORTS_DIR=$(abspath $(ALTMEM_PATHS_DIR)) \
	  SLOW_LIB_FILES="$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(ALTMEM_LIB_SLOW)" \
	  openroad -no_splash -exit flow/report_classes.tcl > $(ALTMEM_PATHS_DIR)/classes.log 2>&1 \
	  || { tail -5 $(ALTMEM_PATHS_DIR)/classes.log; exit 1; }
	@for corner in $(GATED_CORNERS); do \
	  case $$corner in ss*) sram=$(ALTMEM_LIB_SLOW);; tt*) sram=$(ALTMEM_LIB_TYP);; *) sram=$(ALTMEM_LIB_FAST);; esac; \
	  REPORT_CORNER=$$corner REPORT_FILE=$(ALTMEM_PATHS_DIR)/gated_$$corner.rpt \
	  REPORT_LIBERTY="$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$$corner.lib $$sram" \
	  REPORT_DB=$(ALTMEM_SIGNOFF)/layout/final.odb REPORT_SPEF=$(ALTMEM_SIGNOFF)/parasitics/$$corner.spef \
	  REPORT_SDC=constraints/altmem/oct.sdc \
	  openroad -no_splash -exit flow/report_gated.tcl > $(ALTMEM_PATHS_DIR)/gated_$$corner.log 2>&1 \
	  || { tail -5 $(ALTMEM_PATHS_DIR)/gated_$$corner.log; exit 1; }; \
	done
	@cat $(ALTMEM_PATHS_DIR)/classes_signoff_oct.rpt $(foreach corner,$(GATED_CORNERS),$(ALTMEM_PATHS_DIR)/gated_$(corner).rpt)

# Power by group from the sign-off's instance report, beside release 4.0's
altmem-power:
	python3 scripts/power_groups.py $(ALTMEM_SIGNOFF) --macro $(ALTMEM_MACRO) \
	  $(if $(wildcard $(LOWPOWER_SIGNOFF)/power/instances.tsv),--against $(LOWPOWER_SIGNOFF))

# The class table, the port gates, macro input hold and the ADC window on
# the tree stage's database with the placement estimate, at each corner
ALTMEM_TRIAL_DIR = $(ALTMEM_DIR)/trial

altmem-trial-report:
	mkdir -p $(ALTMEM_TRIAL_DIR)
	$(ALTMEM_MAKE) pnr-run-classes
	@for corner in $(GATED_CORNERS); do \
	  case $$corner in ss*) sram=$(ALTMEM_LIB_SLOW);; tt*) sram=$(ALTMEM_LIB_TYP);; *) sram=$(ALTMEM_LIB_FAST);; esac; \
	  REPORT_CORNER=$$corner REPORT_FILE=$(abspath $(ALTMEM_TRIAL_DIR))/gated_$$corner.rpt \
	  REPORT_LIBERTY="$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$$corner.lib $$sram" \
	  REPORT_DB=$(PNR_WORK)/results/sky130hd/antigua_rsmp/$(ALTMEM_VARIANT)/4_cts.odb \
	  REPORT_RC=$(FLOW_HOME)/platforms/sky130hd/setRC.tcl REPORT_SDC=$(ALTMEM_SDC_DIR)/oct.sdc \
	  $(PNR_EXE) -exit flow/report_gated.tcl > $(ALTMEM_TRIAL_DIR)/gated_$$corner.log 2>&1 \
	  || { tail -5 $(ALTMEM_TRIAL_DIR)/gated_$$corner.log; exit 1; }; \
	done
	@cat $(PNR_WORK)/reports/sky130hd/antigua_rsmp/$(ALTMEM_VARIANT)/classes_4_cts_oct.rpt \
	  $(foreach corner,$(GATED_CORNERS),$(ALTMEM_TRIAL_DIR)/gated_$(corner).rpt)
