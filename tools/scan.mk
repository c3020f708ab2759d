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
$(PNR_RESULTS)/3_place.odb: $(call content,pnr_scan,$(PNR_ROOT)/flow/scan_stitch.tcl)

# ----------------------------------------------------------------------------
# Stitched netlist
# ----------------------------------------------------------------------------

$(SCAN_NETLIST): $(PNR_RESULTS)/3_place.odb $(PNR_ROOT)/tests/scan/write_netlist.tcl
	$(PNR_FLOW) run RUN_SCRIPT=$(PNR_ROOT)/tests/scan/write_netlist.tcl RUN_LOG_NAME_STEM=3_scan_netlist \
	  SCAN_STAGE=3_place SCAN_NETLIST=$@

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
