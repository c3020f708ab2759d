# ============================================================================
# eco.mk
# Timing ECO on the routed layout with laypnr
# ============================================================================

ECO_VARIANT  ?= eco
ECO_MODES    ?= oct lidar shift capture
ECO_CORNERS  ?= ss_100C_1v60 ff_n40C_1v95 tt_025C_1v80
ECO_LIB_DIR   = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

# The parasitics folder of a timing sign-off run on the base variant
ECO_SPEF_DIR ?= $(PNR_ROOT)/build/signoff-base/parasitics
ECO_SPEF      = $(foreach corner,$(ECO_CORNERS),$(ECO_SPEF_DIR)/$(corner).spef)

# The repair reads the sign-off's own parasitics, so the margins cover only
# the nets that the ECO adds or reroutes, which it times by estimate, and
# the router's moves of wires beside them.
ECO_SETUP_MARGIN ?= 0.05
ECO_HOLD_MARGIN  ?= 0.05
ECO_DELAY_CELL   ?= sky130_fd_sc_hd__dlygate4sd1_1

# Without these the repair also pads ends that already meet the hold margin,
# which made the change many times larger, and moves cells that it leaves
# otherwise unchanged
ECO_REPAIR_ARGS  ?= -hold_missed_only -skip_cell_moves

# The router's result depends on the thread count, so it is fixed
ECO_THREADS := 4

ECO_RESULTS = $(PNR_WORK)/results/sky130hd/antigua_rsmp/$(ECO_VARIANT)
ECO_LAYERS  = $(PNR_WORK)/objects/sky130hd/antigua_rsmp/$(ECO_VARIANT)/final_layers.lyt
ECO_HOOKS   = $(PNR_ROOT)/tools/eco.mk $(sort $(PNR_ROOT)/flow/config.mk $(PNR_CONFIG)) $(addprefix $(PNR_ROOT)/flow/,eco.tcl eco_hclk.tcl route.tcl padding.tcl final_names.tcl) \
              $(ECO_HOOKS_EXTRA)

ECO_FLOW = $(PNR_FLOW) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(ECO_THREADS)

.PHONY: eco

eco: $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.gds

# ----------------------------------------------------------------------------
# Repair and reroute
# ----------------------------------------------------------------------------

$(ECO_SPEF):
	@echo "eco: $@ is missing; run the timing sign-off on the base variant first"
	@exit 1

# Parasitics older than the layout are of an earlier layout. A failed ECO
# leaves no final layout behind, so the sign-off cannot judge an old one.
$(ECO_RESULTS)/6_1_fill.odb: $(PNR_RESULTS)/6_final.def $(ECO_SPEF) \
    $(call content,pnr_$(ECO_VARIANT),$(ECO_HOOKS) $(wildcard $(PNR_SDC_DIR)/*.sdc))
	@for spef in $(ECO_SPEF); do \
	  [ $$spef -nt $(PNR_RESULTS)/6_final.odb ] || { echo "eco: $$spef is older than the layout"; exit 1; }; \
	done
	mkdir -p $(ECO_RESULTS)
	rm -f $@ $(ECO_RESULTS)/6_final.*
	cp $(PNR_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(ECO_FLOW) run RUN_SCRIPT=$(PNR_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_INPUT=$(PNR_RESULTS)/6_final.odb \
	  ECO_SPEF_DIR=$(ECO_SPEF_DIR) \
	  ECO_CORNERS="$(ECO_CORNERS)" \
	  ECO_LIB_DIR=$(ECO_LIB_DIR) \
	  ECO_MODES="$(ECO_MODES)" \
	  ECO_SDC_DIR=$(PNR_SDC_DIR) \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  ECO_DELAY_CELL=$(ECO_DELAY_CELL) \
	  ECO_REPAIR_ARGS="$(ECO_REPAIR_ARGS)"
	@test -f $@

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------

# The flow's own final report writes the database, DEF and netlist
$(ECO_RESULTS)/6_final.def: $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_FLOW) do-6_report

$(ECO_LAYERS): $(PNR_ROOT)/flow/final_layers.tcl
	tclsh $< $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt $@

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.def $(ECO_LAYERS)
	$(ECO_FLOW) do-gds KLAYOUT_TECH_FILE=$(ECO_LAYERS)
