# ============================================================================
# revision.mk
# Release 5.1: REVISION as a metal-only ECO on release 5.0
# ============================================================================

REVISION_DIR      := $(BUILD)/revision
REVISION_SRC      := $(REVISION_DIR)/src
REVISION_PATCH    := eco/revision.patch
REVISION_DESIGN   := designs/antigua_rsmp_revision.json
REVISION_CFG      := signoff/antigua_rsmp_revision.toml
REVISION_VARIANT  := revision
REVISION_SYNTH    := $(REVISION_DIR)/synth
REVISION_SIGNOFF  := $(BUILD)/signoff/antigua_rsmp_revision
REVISION_RESULTS   = $(PNR_WORK)/results/sky130hd/antigua_rsmp/$(REVISION_VARIANT)
REVISION_REPORTS   = $(PNR_WORK)/reports/sky130hd/antigua_rsmp/$(REVISION_VARIANT)
REVISION_OBJECTS   = $(PNR_WORK)/objects/sky130hd/antigua_rsmp/$(REVISION_VARIANT)

REVISION_RTL   = $(shell python3 -c "import json; print(' '.join(json.load(open('$(REVISION_DESIGN)'))['files']))")
REVISION_TB    = $(shell python3 -c "import json; print(' '.join(json.load(open('$(REVISION_DESIGN)'))['bench']['files']))")
REVISION_TESTS = $(shell python3 -c "import json; print(' '.join(a.split('=')[1] for a in json.load(open('$(REVISION_DESIGN)'))['bench']['plusargs']))")

.PHONY: revision-src revision-bench revision-synth revision-equivalence revision-released-equivalence \
        revision-taps revision-start revision revision-clock revision-checks revision-scan-sim \
        revision-xcheck revision-floorplan revision-power revision-image revision-ahb-paths

# ----------------------------------------------------------------------------
# Sources: release 5.0's with the REVISION patch
# ----------------------------------------------------------------------------

revision-src: $(REVISION_SRC)/applied

$(REVISION_SRC)/applied: $(ALTMEM_SRC)/applied $(call content,revision_src,$(REVISION_PATCH))
	rm -rf $(REVISION_SRC)
	mkdir -p $(REVISION_SRC)
	cp -r $(ALTMEM_SRC)/rtl $(ALTMEM_SRC)/tb $(ALTMEM_SRC)/model $(REVISION_SRC)/
	patch -d $(REVISION_SRC) -p1 --no-backup-if-mismatch < $(REVISION_PATCH)
	touch $@

# ----------------------------------------------------------------------------
# Testbench on the patched RTL at 10 ns
# ----------------------------------------------------------------------------

REVISION_BENCH      := $(REVISION_DIR)/bench
REVISION_CELL_MODELS = $(filter-out %/sky130_sram_1kbyte_1rw1r_32x256_8.v,$(CELL_MODELS)) $(REVISION_SRC)/tb/rsmp_tb_sram.sv

$(REVISION_BENCH)/Vtb: $(REVISION_SRC)/applied $(call content,revision_bench,$(REVISION_DESIGN))
	@mkdir -p $(REVISION_BENCH)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
	  -DFUNCTIONAL -DUNIT_DELAY= --top-module $(TOP)_tb -I$(REVISION_SRC)/tb \
	  -Mdir $(REVISION_BENCH)/obj -o ../Vtb $(REVISION_CELL_MODELS) $(REVISION_RTL) $(REVISION_TB) \
	  > $(REVISION_BENCH)/build.log 2>&1 || { tail -30 $(REVISION_BENCH)/build.log; exit 1; }

revision-bench: $(REVISION_BENCH)/Vtb
	@fail=0; for t in $(REVISION_TESTS); do \
	  $(REVISION_BENCH)/Vtb +test=$$t +period_ns=10 +verilator+quiet > $(REVISION_BENCH)/$$t.log 2>&1; \
	  last=$$(grep -v '^- ' $(REVISION_BENCH)/$$t.log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(REVISION_BENCH)/$$t.log; then \
	    echo "pass  $$t"; else echo "FAIL  $$t ($$last)"; fail=1; fi; \
	done; exit $$fail

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL, the netlist that the ECO is proved against
# ----------------------------------------------------------------------------

REVISION_SYNTH_MAKE = $(ALTMEM_MAKE) SYNTH_DIR=$(REVISION_SYNTH) SYNTH_STAMP=revision_synth_inputs \
  SYNTH_RTL="$(REVISION_RTL)" XCHECK_SYNTH=$(abspath $(REVISION_SYNTH))/antigua_rsmp.v \
  XCHECK_DIR=$(abspath $(REVISION_DIR))/xcheck SCAN_SIM_DIR=$(abspath $(REVISION_DIR))/scan_sim

revision-synth: revision-src altmem-views
	$(REVISION_SYNTH_MAKE) synth SYNTH_EXTRA="$(wildcard $(ALTMEM_SDC_DIR)/*.sdc) $(REVISION_SRC)/applied $(ALTMEM_LIB_SLOW) $(ALTMEM_LEF)"

revision-equivalence: revision-synth
	$(REVISION_SYNTH_MAKE) equivalence

# Release 5.0's final netlist against the patched RTL must differ at
# hrdata[0], hrdata[8] and hrdata[10] and in the select it lacks, and
# nowhere else
revision-released-equivalence: $(REVISION_SRC)/applied
	@test -f $(ALTMEM_RESULTS)/6_final.v || { echo "revision: no release 5.0 netlist, run make altmem-eco"; exit 1; }
	python3 tools/eqcheck/released_differences.py --root $(REVISION_DIR)/released --netlist $(ALTMEM_RESULTS)/6_final.v \
	  --stages $(ALTMEM_SYNTH)/stages --cell-lib $(CELL_LIB) --sram-lib $(abspath $(ALTMEM_LIB_SLOW)) \
	  --sram-model $(ALTMEM_KIT_MODEL) --job-yaml tools/eqcheck/antigua_rsmp_placed.yaml --taps $(SYNTH_TAPS) \
	  $(REVISION_RTL)

# ----------------------------------------------------------------------------
# Taps and parasitics of release 5.0's final layout
# ----------------------------------------------------------------------------

REVISION_TAPS      = $(REVISION_DIR)/taps/taps.tcl
REVISION_TAP_TABLE = $(REVISION_DIR)/taps/taps.txt

revision-taps: $(REVISION_TAPS)

$(REVISION_TAPS): $(ALTMEM_RESULTS)/6_final.def $(call content,revision_taps,scripts/revision_taps.py)
	mkdir -p $(dir $@)
	python3 scripts/revision_taps.py --verilog $(ALTMEM_RESULTS)/6_final.v --def $(ALTMEM_RESULTS)/6_final.def \
	  --liberty $(CELL_LIB) --lef $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef \
	  --out $(REVISION_TAP_TABLE) --tcl $@.part > /dev/null
	mv $@.part $@
	@sed -n '1,/^$$/p' $(REVISION_TAP_TABLE)

# The sign-off's own parasitics of release 5.0's final layout time the nets
# that the ECO leaves alone
REVISION_START_SIGNOFF = $(REVISION_DIR)/signoff-start
REVISION_SPEF_DIR      = $(REVISION_START_SIGNOFF)/parasitics
REVISION_CORNERS      ?= ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

revision-start: $(REVISION_SPEF_DIR)/ss_100C_1v60.spef

$(REVISION_SPEF_DIR)/ss_100C_1v60.spef: $(ALTMEM_RESULTS)/6_final.def
	signoff run $(ALTMEM_CFG) --only parasitics -j 8 --out $(REVISION_START_SIGNOFF)
	@for corner in $(REVISION_CORNERS); do \
	  test -f $(REVISION_SPEF_DIR)/$$corner.spef || { echo "revision: no $$corner parasitics"; exit 1; }; \
	done

# ----------------------------------------------------------------------------
# Metal-only ECO on release 5.0's final layout
# ----------------------------------------------------------------------------

REVISION_START     = $(ALTMEM_RESULTS)/6_final.odb
REVISION_MODES    ?= oct lidar shift capture
REVISION_MARGIN   ?= 0.05
REVISION_RC        = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
REVISION_RC_RULES  = ss_100C_1v60 $(REVISION_RC).max.calibre tt_025C_1v80 $(REVISION_RC).nom.calibre \
                     ff_n40C_1v95 $(REVISION_RC).min.calibre
REVISION_FILL      = $(REVISION_OBJECTS)/fill_signal.json
REVISION_LAYERS    = $(REVISION_OBJECTS)/final_layers.lyt
REVISION_HOOKS     = $(PNR_ROOT)/tools/revision.mk $(addprefix $(PNR_ROOT)/flow/,config.mk lowpower.mk altmem.mk \
                     revision.tcl revision_netlist.tcl route.tcl route_altmem.tcl padding.tcl final_names.tcl fill_layers.py)

# Reach of a new branch: about 100 um from a small gate, after release 1.1's
# trial broke the slew limit at 200 to 300 um, and 250 um a layer from a
# cluster's strong buffer, for the antenna rule with no diode
REVISION_REACH_SMALL  ?= 100
REVISION_REACH_STRONG ?= 250

# The router's result depends on the thread count, so it is fixed
REVISION_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PNR_ROOT)/flow/altmem.mk \
  WORK_HOME=$(PNR_WORK) \
  FLOW_VARIANT=$(REVISION_VARIANT) \
  OPENROAD_EXE=$(PNR_EXE) \
  NUM_CORES=4 \
  SYNTH_NETLIST_FILES=$(abspath $(ALTMEM_SYNTH))/antigua_rsmp.v \
  MODE_SDC_FILES="$(ALTMEM_SDC_DIR)/oct.sdc $(ALTMEM_SDC_DIR)/lidar.sdc"

revision: $(REVISION_RESULTS)/6_final.def $(REVISION_RESULTS)/6_final.gds

$(REVISION_FILL): $(PNR_ROOT)/flow/fill_layers.py
	mkdir -p $(dir $@)
	python3 $< $(FLOW_HOME)/platforms/sky130hd/fill.json met1 met2 met3 met4 > $@

$(REVISION_RESULTS)/6_1_fill.odb: $(REVISION_START) $(REVISION_FILL) $(REVISION_TAPS) \
    $(REVISION_SPEF_DIR)/ss_100C_1v60.spef $(ALTMEM_LIB_SLOW) \
    $(call content,revision_eco,$(REVISION_HOOKS) $(wildcard $(ALTMEM_SDC_DIR)/*.sdc))
	@for corner in $(REVISION_CORNERS); do \
	  spef=$(REVISION_SPEF_DIR)/$$corner.spef; \
	  [ $$spef -nt $(REVISION_START) ] || { echo "revision: $$spef is older than release 5.0's layout"; exit 1; }; \
	done
	mkdir -p $(REVISION_RESULTS) $(REVISION_REPORTS)
	rm -f $@ $(REVISION_RESULTS)/6_final.*
	cp $(ALTMEM_RESULTS)/6_final.sdc $(REVISION_RESULTS)/6_1_fill.sdc
	$(REVISION_FLOW) run RUN_SCRIPT=$(PNR_ROOT)/flow/revision.tcl RUN_LOG_NAME_STEM=6_0_revision \
	  REVISION_INPUT=$(REVISION_START) \
	  REVISION_TAPS=$(abspath $(REVISION_TAPS)) \
	  REVISION_SPEF_DIR=$(abspath $(REVISION_SPEF_DIR)) \
	  REVISION_CORNERS="$(REVISION_CORNERS)" \
	  REVISION_LIB_DIR=$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib \
	  REVISION_MACRO_LIB_ss_100C_1v60=$(ALTMEM_LIB_SLOW) \
	  REVISION_MACRO_LIB_tt_025C_1v80=$(ALTMEM_LIB_TYP) \
	  REVISION_MACRO_LIB_ff_n40C_1v95=$(ALTMEM_LIB_FAST) \
	  REVISION_MODES="$(REVISION_MODES)" \
	  REVISION_SDC_DIR=$(ALTMEM_SDC_DIR) \
	  REVISION_MARGIN=$(REVISION_MARGIN) \
	  REVISION_REACH_SMALL=$(REVISION_REACH_SMALL) \
	  REVISION_REACH_STRONG=$(REVISION_REACH_STRONG) \
	  REVISION_RC_RULES="$(REVISION_RC_RULES)" \
	  REVISION_FILL_CONFIG=$(REVISION_FILL)
	@test -f $@

$(REVISION_RESULTS)/6_final.def: $(REVISION_RESULTS)/6_1_fill.odb
	cp $(REVISION_RESULTS)/6_1_fill.sdc $(REVISION_RESULTS)/6_final.sdc
	$(REVISION_FLOW) do-6_report

$(REVISION_LAYERS): $(PNR_ROOT)/flow/final_layers.tcl
	mkdir -p $(dir $@)
	tclsh $< $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt $@

$(REVISION_RESULTS)/6_final.gds: $(REVISION_RESULTS)/6_final.def $(REVISION_LAYERS)
	$(REVISION_FLOW) do-gds KLAYOUT_TECH_FILE=$(REVISION_LAYERS)

# ----------------------------------------------------------------------------
# Project checks of the ECO layout
# ----------------------------------------------------------------------------

# Each check asks for the whole layout, GDS included, because the ECO's
# recipe clears the final files before it runs again

revision-clock:
	$(ALTMEM_MAKE) -k clock-final PNR_REPORTS=$(REVISION_REPORTS) CLOCK_RESULTS=$(REVISION_RESULTS) \
	  CLOCK_SPEF_DIR=$(abspath $(REVISION_SIGNOFF))/parasitics

revision-checks:
	@status=0; \
	$(MAKE) --no-print-directory revision-scan-sim || status=1; \
	$(MAKE) --no-print-directory revision-xcheck || status=1; \
	$(MAKE) --no-print-directory revision-floorplan || status=1; \
	$(MAKE) --no-print-directory revision-released-equivalence || status=1; \
	exit $$status

# Shift through the ECO netlist, whose chains are release 5.0's, and a copy
# with one flop bypassed must fail
revision-scan-sim: $(REVISION_RESULTS)/6_final.gds
	$(REVISION_SYNTH_MAKE) altmem-scan-sim ALTMEM_RESULTS=$(REVISION_RESULTS)

# Four-state reset of the patched synthesis and of the ECO netlist. The
# select clears at the first idle hclk edge, so a cut of its own reset
# cannot show; the cut of STATUS.SWITCHED's reset must turn the STATUS read
# unknown.
revision-xcheck: $(REVISION_RESULTS)/6_final.gds
	$(REVISION_SYNTH_MAKE) altmem-xcheck ALTMEM_RESULTS=$(REVISION_RESULTS)

# Release 5.0's bounds, the spares used and every control cell within
# reach of a cluster with unused cells
revision-floorplan: $(REVISION_RESULTS)/6_final.gds
	python3 scripts/check_floorplan.py --level altmem --def $(REVISION_RESULTS)/6_final.def \
	  --used $(REVISION_REPORTS)/revision_spares.rpt --spares-report $(REVISION_DIR)/spares.rpt

# Power by group from the sign-off's instance report, beside release 5.0's
revision-power:
	python3 scripts/power_groups.py $(REVISION_SIGNOFF) --macro $(ALTMEM_MACRO) \
	  $(if $(wildcard $(ALTMEM_SIGNOFF)/power/instances.tsv),--against $(ALTMEM_SIGNOFF))

# The worst AHB output, REVISION bit and input paths and the hclk tree at
# ss and ff in oct, and the lockup latch in shift, from the layout and
# parasitics of a sign-off run (REVISION_PATHS_SIGNOFF,
# by default the level's; release 5.0's for the comparison)
REVISION_PATHS_SIGNOFF ?= $(REVISION_SIGNOFF)
REVISION_PATHS_DIR     ?= $(REVISION_DIR)/paths

revision-ahb-paths:
	@mkdir -p $(REVISION_PATHS_DIR)
	@for corner in ss_100C_1v60 ff_n40C_1v95; do \
	  case $$corner in ss*) sram=$(ALTMEM_LIB_SLOW);; *) sram=$(ALTMEM_LIB_FAST);; esac; \
	  AHB_LIBERTY="$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$$corner.lib $$sram" \
	  AHB_DESIGN=$(REVISION_PATHS_SIGNOFF)/layout/final.odb AHB_SPEF=$(REVISION_PATHS_SIGNOFF)/parasitics/$$corner.spef \
	  AHB_SDC=$(ALTMEM_SDC_DIR)/oct.sdc AHB_CORNER=$${corner%%_*} AHB_REPORT=$(REVISION_PATHS_DIR)/ahb_$$corner.rpt \
	  openroad -no_splash -exit scripts/ahb_paths.tcl > $(REVISION_PATHS_DIR)/ahb_$$corner.log 2>&1 \
	  || { tail -5 $(REVISION_PATHS_DIR)/ahb_$$corner.log; exit 1; }; \
	  AHB_LIBERTY="$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$$corner.lib $$sram" \
	  AHB_DESIGN=$(REVISION_PATHS_SIGNOFF)/layout/final.odb AHB_SPEF=$(REVISION_PATHS_SIGNOFF)/parasitics/$$corner.spef \
	  AHB_SDC=$(ALTMEM_SDC_DIR)/shift.sdc AHB_CORNER=$${corner%%_*} AHB_REPORT=$(REVISION_PATHS_DIR)/lockup_$$corner.rpt \
	  openroad -no_splash -exit scripts/lockup_paths.tcl > $(REVISION_PATHS_DIR)/lockup_$$corner.log 2>&1 \
	  || { tail -5 $(REVISION_PATHS_DIR)/lockup_$$corner.log; exit 1; }; \
	done
	@cat $(REVISION_PATHS_DIR)/ahb_ss_100C_1v60.rpt $(REVISION_PATHS_DIR)/ahb_ff_n40C_1v95.rpt \
	  $(REVISION_PATHS_DIR)/lockup_ss_100C_1v60.rpt $(REVISION_PATHS_DIR)/lockup_ff_n40C_1v95.rpt

# The routed layout, and the change in the north-west corner with the
# used spares filled
revision-image: $(REVISION_RESULTS)/6_final.gds
	QT_QPA_PLATFORM=offscreen $(REVISION_FLOW) run OPENROAD_EXE=$(shell command -v openroad) \
	  RUN_SCRIPT=$(PNR_ROOT)/flow/image.tcl RUN_LOG_NAME_STEM=image IMAGE_STAGE=6_final
	QT_QPA_PLATFORM=offscreen $(REVISION_FLOW) run OPENROAD_EXE=$(shell command -v openroad) \
	  RUN_SCRIPT=$(PNR_ROOT)/flow/image.tcl RUN_LOG_NAME_STEM=image_area IMAGE_STAGE=6_final \
	  IMAGE_AREA="270 1110 560 1226" IMAGE_HIGHLIGHT="$$(awk 'NR > 1 && NF == 5 {print $$1}' $(REVISION_REPORTS)/revision_spares.rpt)"
	@echo "pictures in $(REVISION_REPORTS)/6_final.png and 6_final_area.png"
