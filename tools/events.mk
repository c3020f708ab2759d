# ============================================================================
# events.mk
# Release 5.2: close events and the output stage under core reset
# ============================================================================

EVENTS_DIR       := $(BUILD)/events
EVENTS_SRC       := $(EVENTS_DIR)/src
EVENTS_PATCHES   := eco/revision.patch eco/events.patch
EVENTS_DESIGN    := designs/antigua_rsmp_events.json
EVENTS_CFG       := signoff/antigua_rsmp_events.toml
EVENTS_VARIANT   := events
EVENTS_FINAL     := events_eco
EVENTS_SYNTH     := $(EVENTS_DIR)/synth
EVENTS_BASE      := $(EVENTS_DIR)/signoff-base
EVENTS_SIGNOFF   := $(BUILD)/signoff/antigua_rsmp_events
EVENTS_PLACED     = $(PNR_WORK)/results/sky130hd/antigua_rsmp/$(EVENTS_VARIANT)/3_place.def
EVENTS_RESULTS    = $(PNR_WORK)/results/sky130hd/antigua_rsmp/$(EVENTS_FINAL)
EVENTS_REPORTS    = $(PNR_WORK)/reports/sky130hd/antigua_rsmp/$(EVENTS_FINAL)

EVENTS_RTL   = $(shell python3 -c "import json; print(' '.join(json.load(open('$(EVENTS_DESIGN)'))['files']))")
EVENTS_TB    = $(shell python3 -c "import json; print(' '.join(json.load(open('$(EVENTS_DESIGN)'))['bench']['files']))")
EVENTS_TESTS = $(shell python3 -c "import json; print(' '.join(a.split('=')[1] for a in json.load(open('$(EVENTS_DESIGN)'))['bench']['plusargs']))")

# Release 5.0's layout recipes, run on the level's netlist, variants and
# folders
EVENTS_MAKE = $(ALTMEM_MAKE) \
  PNR_VARIANT=$(EVENTS_VARIANT) \
  PNR_CONFIG=$(PNR_ROOT)/flow/events.mk \
  PNR_HOOKS_FLOORPLAN_EXTRA="$(PNR_ROOT)/flow/altmem.mk $(PNR_ROOT)/flow/lowpower.mk $(PNR_ROOT)/flow/fast.mk \
    $(PNR_ROOT)/flow/floorplan_fast.tcl $(PNR_ROOT)/flow/adc_padding.tcl $(PNR_ROOT)/flow/pins_moved.tcl \
    $(PNR_ROOT)/flow/pdn_altmem.tcl $(PNR_ROOT)/flow/macro_feed.tcl $(PNR_ROOT)/flow/route_altmem.tcl $(ALTMEM_LEF) \
    $(abspath $(COMPACT_PLACED))" \
  PNR_HOOKS_PLACE_EXTRA="$(PNR_ROOT)/flow/place_events.tcl $(PNR_ROOT)/flow/port_gates.tcl \
    $(PNR_ROOT)/flow/place_altmem.tcl $(PNR_ROOT)/flow/port_buffers.tcl" \
  PNR_NETLIST=$(abspath $(EVENTS_SYNTH))/antigua_rsmp.v \
  SYNTH_DIR=$(EVENTS_SYNTH) \
  SYNTH_STAMP=events_synth_inputs \
  SYNTH_RTL="$(EVENTS_RTL)" \
  ECO_VARIANT=$(EVENTS_FINAL) \
  FINAL_VARIANT=$(EVENTS_FINAL) \
  EQ_PLACED_DIR=$(abspath $(EVENTS_DIR))/equivalence \
  SCAN_SIM_DIR=$(abspath $(EVENTS_DIR))/scan_sim \
  XCHECK_DIR=$(abspath $(EVENTS_DIR))/xcheck \
  XCHECK_SYNTH=$(abspath $(EVENTS_SYNTH))/antigua_rsmp.v \
  ALTMEM_RESULTS=$(EVENTS_RESULTS)

.PHONY: events-src events-bench events-bench-released events-synth events-equivalence events-place \
        events-equivalence-placed events-early events-layout events-base events-eco events-clock events-checks \
        events-floorplan events-power events-image events-paths events-ahb-paths

# ----------------------------------------------------------------------------
# Sources: release 5.0's with the REVISION and close-event patches
# ----------------------------------------------------------------------------

events-src: $(EVENTS_SRC)/applied

$(EVENTS_SRC)/applied: $(ALTMEM_SRC)/applied $(call content,events_src,$(EVENTS_PATCHES))
	rm -rf $(EVENTS_SRC)
	mkdir -p $(EVENTS_SRC)
	cp -r $(ALTMEM_SRC)/rtl $(ALTMEM_SRC)/tb $(ALTMEM_SRC)/model $(EVENTS_SRC)/
	for patch in $(EVENTS_PATCHES); do \
	  patch -d $(EVENTS_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

# ----------------------------------------------------------------------------
# Testbench at 10 ns, on the level's RTL and on release 5.1's
# ----------------------------------------------------------------------------

EVENTS_BENCH       := $(EVENTS_DIR)/bench
EVENTS_CELL_MODELS  = $(filter-out %/sky130_sram_1kbyte_1rw1r_32x256_8.v,$(CELL_MODELS)) $(EVENTS_SRC)/tb/rsmp_tb_sram.sv

$(EVENTS_BENCH)/Vtb: $(EVENTS_SRC)/applied $(call content,events_bench,$(EVENTS_DESIGN))
	@mkdir -p $(EVENTS_BENCH)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
	  -DFUNCTIONAL -DUNIT_DELAY= --top-module $(TOP)_tb -I$(EVENTS_SRC)/tb \
	  -Mdir $(EVENTS_BENCH)/obj -o ../Vtb $(EVENTS_CELL_MODELS) $(EVENTS_RTL) $(EVENTS_TB) \
	  > $(EVENTS_BENCH)/build.log 2>&1 || { tail -30 $(EVENTS_BENCH)/build.log; exit 1; }

events-bench: $(EVENTS_BENCH)/Vtb
	@fail=0; for t in $(EVENTS_TESTS); do \
	  $(EVENTS_BENCH)/Vtb +test=$$t +period_ns=10 +verilator+quiet > $(EVENTS_BENCH)/$$t.log 2>&1; \
	  last=$$(grep -v '^- ' $(EVENTS_BENCH)/$$t.log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(EVENTS_BENCH)/$$t.log; then \
	    echo "pass  $$t"; else echo "FAIL  $$t ($$last)"; fail=1; fi; \
	done; exit $$fail

# The level's bench on release 5.1's RTL: each of the four close and reset
# checks must fail there, each with its own message
EVENTS_RELEASED       := $(EVENTS_DIR)/released
EVENTS_RELEASED_RTL    = $(patsubst $(EVENTS_SRC)/%,$(EVENTS_RELEASED)/%,$(EVENTS_RTL))
EVENTS_RELEASED_CHECKS = closes in consecutive cycles;cycles after the bare end after a core reset: STATUS;\
                         into the bare end after a core reset;of a cycle after the edge of

$(EVENTS_RELEASED)/Vtb: $(EVENTS_SRC)/applied $(call content,events_released,$(EVENTS_DESIGN))
	rm -rf $(EVENTS_RELEASED)
	mkdir -p $(EVENTS_RELEASED)
	cp -r $(ALTMEM_SRC)/rtl $(ALTMEM_SRC)/tb $(ALTMEM_SRC)/model $(EVENTS_RELEASED)/
	patch -d $(EVENTS_RELEASED) -p1 --no-backup-if-mismatch < eco/revision.patch
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
	  -DFUNCTIONAL -DUNIT_DELAY= --top-module $(TOP)_tb -I$(EVENTS_SRC)/tb \
	  -Mdir $(EVENTS_RELEASED)/obj -o ../Vtb $(EVENTS_CELL_MODELS) $(EVENTS_RELEASED_RTL) $(EVENTS_TB) \
	  > $(EVENTS_RELEASED)/build.log 2>&1 || { tail -30 $(EVENTS_RELEASED)/build.log; exit 1; }

events-bench-released: $(EVENTS_RELEASED)/Vtb
	@for t in $(EVENTS_TESTS); do \
	  $(EVENTS_RELEASED)/Vtb +test=$$t +period_ns=10 +verilator+quiet > $(EVENTS_RELEASED)/$$t.log 2>&1; \
	done; \
	status=0; \
	IFS=';' read -ra checks <<< "$(EVENTS_RELEASED_CHECKS)"; \
	for check in "$${checks[@]}"; do \
	  check=$$(echo $$check); \
	  count=$$(cat $(EVENTS_RELEASED)/*.log | grep -c "^BENCH FAIL .*$$check"); \
	  if [ $$count -gt 0 ]; then echo "fails on release 5.1: $$check ($$count lines)"; \
	  else echo "PASSES on release 5.1: $$check"; status=1; fi; \
	done; exit $$status

# ----------------------------------------------------------------------------
# Synthesis at 10 ns and its equivalence
# ----------------------------------------------------------------------------

events-synth: events-src altmem-views
	$(EVENTS_MAKE) synth SYNTH_EXTRA="$(wildcard $(ALTMEM_SDC_DIR)/*.sdc) $(EVENTS_SRC)/applied $(ALTMEM_LIB_SLOW) $(ALTMEM_LEF)"

events-equivalence: events-synth
	$(EVENTS_MAKE) equivalence

# ----------------------------------------------------------------------------
# Placement, layout and the timing ECO on release 5.0's floorplan
# ----------------------------------------------------------------------------

# The pins come from release 2.0's placed DEF, as in release 5.0
events-place: events-synth compact-place
	$(EVENTS_MAKE) place place-check

events-equivalence-placed: events-place
	$(EVENTS_MAKE) equivalence-placed

events-early: events-place
	signoff run $(EVENTS_CFG) --early $(EVENTS_PLACED) -D variant=$(EVENTS_VARIANT) -j 4 \
	  --out $(EVENTS_DIR)/signoff-early

events-layout: events-synth compact-place
	$(EVENTS_MAKE) layout

events-base:
	signoff run $(EVENTS_CFG) --only parasitics -D variant=$(EVENTS_VARIANT) -j 8 --out $(EVENTS_BASE)

events-eco:
	$(EVENTS_MAKE) eco ECO_SPEF_DIR=$(abspath $(EVENTS_BASE))/parasitics

# ----------------------------------------------------------------------------
# Project checks of the final layout
# ----------------------------------------------------------------------------

events-clock:
	$(EVENTS_MAKE) -k clock-final CLOCK_SPEF_DIR=$(abspath $(EVENTS_SIGNOFF))/parasitics

events-checks:
	@status=0; \
	$(EVENTS_MAKE) altmem-scan-sim || status=1; \
	$(EVENTS_MAKE) altmem-xcheck || status=1; \
	$(MAKE) --no-print-directory events-floorplan || status=1; \
	$(MAKE) --no-print-directory events-bench-released || status=1; \
	exit $$status

# Release 5.0's bounds, on the level's final layout
events-floorplan:
	python3 scripts/check_floorplan.py --level altmem --def $(or $(FLOORPLAN_DEF),$(EVENTS_RESULTS)/6_final.def) \
	  --spares-report $(EVENTS_DIR)/spares.rpt

# Power by group from the sign-off's instance report, beside release 5.0's
events-power:
	python3 scripts/power_groups.py $(EVENTS_SIGNOFF) --macro $(ALTMEM_MACRO) \
	  $(if $(wildcard $(ALTMEM_SIGNOFF)/power/instances.tsv),--against $(ALTMEM_SIGNOFF))

# ----------------------------------------------------------------------------
# Pictures and paths
# ----------------------------------------------------------------------------

events-image:
	$(EVENTS_MAKE) layout-image

events-paths:
	$(MAKE) --no-print-directory altmem-paths ALTMEM_SIGNOFF=$(EVENTS_SIGNOFF) ALTMEM_PATHS_DIR=$(EVENTS_DIR)/paths

# The worst AHB output and input paths and the hclk tree at ss and ff in
# oct, and the lockup latch in shift, from the level's sign-off run
EVENTS_PATHS_DIR = $(EVENTS_DIR)/paths

events-ahb-paths:
	@mkdir -p $(EVENTS_PATHS_DIR)
	@for corner in ss_100C_1v60 ff_n40C_1v95; do \
	  case $$corner in ss*) sram=$(ALTMEM_LIB_SLOW);; *) sram=$(ALTMEM_LIB_FAST);; esac; \
	  AHB_LIBERTY="$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$$corner.lib $$sram" \
	  AHB_DESIGN=$(EVENTS_SIGNOFF)/layout/final.odb AHB_SPEF=$(EVENTS_SIGNOFF)/parasitics/$$corner.spef \
	  AHB_SDC=$(ALTMEM_SDC_DIR)/oct.sdc AHB_CORNER=$${corner%%_*} AHB_REPORT=$(EVENTS_PATHS_DIR)/ahb_$$corner.rpt \
	  openroad -no_splash -exit scripts/ahb_paths.tcl > $(EVENTS_PATHS_DIR)/ahb_$$corner.log 2>&1 \
	  || { tail -5 $(EVENTS_PATHS_DIR)/ahb_$$corner.log; exit 1; }; \
	  AHB_LIBERTY="$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$$corner.lib $$sram" \
	  AHB_DESIGN=$(EVENTS_SIGNOFF)/layout/final.odb AHB_SPEF=$(EVENTS_SIGNOFF)/parasitics/$$corner.spef \
	  AHB_SDC=$(ALTMEM_SDC_DIR)/shift.sdc AHB_CORNER=$${corner%%_*} AHB_REPORT=$(EVENTS_PATHS_DIR)/lockup_$$corner.rpt \
	  openroad -no_splash -exit scripts/lockup_paths.tcl > $(EVENTS_PATHS_DIR)/lockup_$$corner.log 2>&1 \
	  || { tail -5 $(EVENTS_PATHS_DIR)/lockup_$$corner.log; exit 1; }; \
	done
	@cat $(EVENTS_PATHS_DIR)/ahb_ss_100C_1v60.rpt $(EVENTS_PATHS_DIR)/ahb_ff_n40C_1v95.rpt \
	  $(EVENTS_PATHS_DIR)/lockup_ss_100C_1v60.rpt $(EVENTS_PATHS_DIR)/lockup_ff_n40C_1v95.rpt
