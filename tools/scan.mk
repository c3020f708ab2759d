# ============================================================================
# scan.mk
# Stitched netlist, shift timing and shift simulation with Poppy
# ============================================================================

PDK_ROOT     ?= /opt/pdk
SCAN_STAGE   ?= 3_place
SCAN_CHAINS   = $(PNR_REPORTS)/scan_chains.rpt
SCAN_NETLIST  = $(PNR_RESULTS)/3_place.v
SCAN_SIM_DIR  = $(PNR_WORK)/scan_sim
SCAN_CORNERS  = slow fast
SCAN_THREADS ?= 4

# Flops and latches get one unit of clock-to-output delay. With none, the
# clock gates and muxes ahead of the trees would race the data in the
# zero-delay netlist.
SCAN_MODELS = -DFUNCTIONAL -DUNIT_DELAY=\#1 \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v

SCAN_BENCH = $(PNR_ROOT)/tests/scan/scan_shift_tb.sv

.PHONY: scan-sim scan-timing

# The chains are stitched inside placement
$(PNR_RESULTS)/3_place.odb: $(call content,pnr_scan$(PNR_STAMP),$(PNR_ROOT)/flow/scan_stitch.tcl)

# ----------------------------------------------------------------------------
# Stitched netlist
# ----------------------------------------------------------------------------

$(SCAN_NETLIST): $(PNR_RESULTS)/3_place.odb $(PNR_ROOT)/tests/scan/write_netlist.tcl
	$(PNR_FLOW) run RUN_SCRIPT=$(PNR_ROOT)/tests/scan/write_netlist.tcl RUN_LOG_NAME_STEM=3_scan_netlist \
	  SCAN_STAGE=3_place SCAN_NETLIST=$@

# ----------------------------------------------------------------------------
# Equivalence of the placed netlist
# ----------------------------------------------------------------------------

# The last netlist of placement, with the chains stitched and the spares in,
# against the RTL in functional mode. The checker refuses paths through links
# and inputs in its own folder, so it runs in the real folder with the inputs
# one level down.
EQ_PLACED_DIR = $(PNR_WORK)/equivalence
EQ_PLACED_JOB = $(EQ_PLACED_DIR)/placed

.PHONY: equivalence-placed

equivalence-placed: $(SCAN_NETLIST) $(SYNTH_DIR)/antigua_rsmp.v
	rm -rf $(EQ_PLACED_JOB)
	mkdir -p $(EQ_PLACED_JOB)
	cp -r $(SYNTH_DIR)/stages $(EQ_PLACED_JOB)/
	gatesyn ref --top antigua_rsmp --lib $(CELL_LIB) --lib $(SRAM_LIB) -G TAPS=$(SYNTH_TAPS) -v $(SRAM_MODEL) \
	    --remove-port scan_out --findings $(EQ_PLACED_JOB)/ref.findings -o $(EQ_PLACED_JOB)/ref.v $(SYNTH_RTL) \
	    2> $(EQ_PLACED_JOB)/ref.log
	python3 $(PNR_ROOT)/scripts/drop_output.py $(SCAN_NETLIST) $(EQ_PLACED_JOB)/antigua_rsmp.v scan_out
	sed -e 's#@PDK_ROOT@#$(PDK_ROOT)#g' -e 's#@JOB@#placed#g' -e 's#@SRAM_LIB@#$(SRAM_LIB)#g' \
	    $(PNR_ROOT)/tools/eqcheck/antigua_rsmp_placed.yaml > $(EQ_PLACED_JOB)/eqcheck.yaml
	cd $$(realpath $(EQ_PLACED_DIR)) && eqcheck --config placed/eqcheck.yaml

# ----------------------------------------------------------------------------
# Shift simulation
# ----------------------------------------------------------------------------

# Each chain must give its pattern back after its length from the chain
# report. A copy of the netlist with one flop bypassed must fail.
SCAN_LENGTHS = awk '$$1 ~ /^[0-9]+$$/ && NF >= 7 {printf "+length%s=%s ", $$1, $$2}' $(SCAN_CHAINS)
SCAN_POPPY   = poppy sim --top scan_shift_tb -nospecify --threads $(SCAN_THREADS) $$($(SCAN_LENGTHS)) -f

scan-sim: $(SCAN_NETLIST) $(SCAN_BENCH) $(PNR_ROOT)/tests/scan/break_chain.py
	mkdir -p $(SCAN_SIM_DIR)
	@test "$$($(SCAN_LENGTHS) | wc -w)" = 6 || { echo "scan-sim: six chains not found in $(SCAN_CHAINS)"; exit 1; }
	python3 $(PNR_ROOT)/tests/scan/break_chain.py $(SCAN_NETLIST) $(SCAN_SIM_DIR)/broken.v
	printf '%s\n' $(SCAN_MODELS) $(SCAN_NETLIST) $(SCAN_BENCH) > $(SCAN_SIM_DIR)/stitched.f
	printf '%s\n' $(SCAN_MODELS) $(SCAN_SIM_DIR)/broken.v $(SCAN_BENCH) > $(SCAN_SIM_DIR)/broken.f
	$(SCAN_POPPY) $(SCAN_SIM_DIR)/stitched.f > $(SCAN_SIM_DIR)/stitched.log 2>&1 || \
	  { tail -20 $(SCAN_SIM_DIR)/stitched.log; exit 1; }
	@sed -n '/^chain  length/,/passed, .* failed$$/p' $(SCAN_SIM_DIR)/stitched.log
	@grep -qx '6 passed, 0 failed' $(SCAN_SIM_DIR)/stitched.log
	! $(SCAN_POPPY) $(SCAN_SIM_DIR)/broken.f > $(SCAN_SIM_DIR)/broken.log 2>&1
	@grep -qx '[0-5] passed, [1-6] failed' $(SCAN_SIM_DIR)/broken.log || \
	  { echo "scan-sim: the bench did not fail on the broken chain"; exit 1; }
	@echo "scan-sim: broken chain seen, $$(grep -x '[0-9] passed, [0-9] failed' $(SCAN_SIM_DIR)/broken.log)"

# ----------------------------------------------------------------------------
# Shift-mode timing
# ----------------------------------------------------------------------------

scan-timing: $(PNR_RESULTS)/$(SCAN_STAGE).odb $(PNR_ROOT)/tests/scan/shift_timing.tcl $(PNR_SDC_DIR)/shift.sdc
	for corner in $(SCAN_CORNERS); do \
	  $(PNR_FLOW) run RUN_SCRIPT=$(PNR_ROOT)/tests/scan/shift_timing.tcl \
	    RUN_LOG_NAME_STEM=$(SCAN_STAGE)_shift_$$corner SCAN_STAGE=$(SCAN_STAGE) SCAN_CORNER=$$corner \
	    SCAN_SDC=$(PNR_SDC_DIR)/shift.sdc > /dev/null || exit 1; \
	  report=$(PNR_REPORTS)/shift_$(SCAN_STAGE)_$$corner.rpt; \
	  sed -n '/Worst slack/,/hold total/p' $$report; \
	  grep -q '^reset bypass  *holds$$' $$report || { echo "scan-timing: reset bypass fails in $$report"; exit 1; }; \
	done
