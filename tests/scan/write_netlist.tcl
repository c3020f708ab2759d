# ============================================================================
# write_netlist.tcl
# Stitched netlist of a saved layout stage
# ============================================================================

read_db $::env(RESULTS_DIR)/$::env(SCAN_STAGE).odb
write_verilog $::env(SCAN_NETLIST)
