# ============================================================================
# xcheck.mk
# Four-state reset simulation of the netlists with Poppy
# ============================================================================

PDK_ROOT       ?= /opt/pdk
XCHECK_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
XCHECK_DIR     ?= $(XCHECK_ROOT)/build/xcheck
XCHECK_SYNTH   ?= $(XCHECK_ROOT)/build/synth/antigua_rsmp.v
XCHECK_FINAL   ?= $(XCHECK_ROOT)/build/flow/results/sky130hd/antigua_rsmp/base/6_final.v
XCHECK_BENCH    = $(XCHECK_ROOT)/tests/xcheck/xcheck_tb.sv
XCHECK_CUTTER   = $(XCHECK_ROOT)/tests/xcheck/cut_reset.py
XCHECK_THREADS ?= 2

# Flops and latches get one unit of clock-to-output delay. With none, the
# clock gates and muxes ahead of the trees would race the data.
XCHECK_MODELS = -DFUNCTIONAL -DUNIT_DELAY=\#1 \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v

XCHECK_POPPY = poppy sim --top xcheck_tb -nospecify --threads $(XCHECK_THREADS) --build-threads $(XCHECK_THREADS) -f

.PHONY: xcheck

# ----------------------------------------------------------------------------
# One clean run
# ----------------------------------------------------------------------------

# $(1) names the run and $(2) is the netlist. A run passes on exit 0 and a
# closing line with no failed output.
define xcheck_pass
	printf '%s\n' $(XCHECK_MODELS) $(2) $(XCHECK_BENCH) > $(XCHECK_DIR)/$(1).f
	$(XCHECK_POPPY) $(XCHECK_DIR)/$(1).f > $(XCHECK_DIR)/$(1).log 2>&1 || \
	  { tail -20 $(XCHECK_DIR)/$(1).log; exit 1; }
	@echo "xcheck: $(1) netlist $(2)"
	@sed -n '/^released at/,/^xcheck: /p' $(XCHECK_DIR)/$(1).log
	@grep -Eqx 'xcheck: [1-9][0-9]* passed, 0 failed' $(XCHECK_DIR)/$(1).log || \
	  { echo "xcheck: no clean closing line in $(XCHECK_DIR)/$(1).log"; exit 1; }
endef

# ----------------------------------------------------------------------------
# Reset check
# ----------------------------------------------------------------------------

xcheck: $(XCHECK_BENCH) $(XCHECK_CUTTER)
	@test -f $(XCHECK_SYNTH) || { echo "xcheck: no synthesized netlist $(XCHECK_SYNTH) (make synth)"; exit 1; }
	mkdir -p $(XCHECK_DIR)
	$(call xcheck_pass,synth,$(XCHECK_SYNTH))
	$(if $(wildcard $(XCHECK_FINAL)),$(call xcheck_pass,final,$(XCHECK_FINAL)),@echo "xcheck: no final netlist $(XCHECK_FINAL), final netlist not checked")

# The sweep-open flag is cleared by power-on alone. Without that reset the
# first core cycle after reset carries an unknown out_sweep_end, which the
# bench must report.
	python3 $(XCHECK_CUTTER) $(XCHECK_SYNTH) $(XCHECK_DIR)/cut.v u_output.sweep_open
	printf '%s\n' $(XCHECK_MODELS) $(XCHECK_DIR)/cut.v $(XCHECK_BENCH) > $(XCHECK_DIR)/cut.f
	! $(XCHECK_POPPY) $(XCHECK_DIR)/cut.f > $(XCHECK_DIR)/cut.log 2>&1
	@grep -Eqx 'xcheck: [0-9]+ passed, [1-9][0-9]* failed' $(XCHECK_DIR)/cut.log || \
	  { echo "xcheck: the bench did not fail on the cut reset, see $(XCHECK_DIR)/cut.log"; exit 1; }
	@echo "xcheck: cut reset seen, $$(grep -E '^[a-z_]+: unknown at' $(XCHECK_DIR)/cut.log | head -1)"
