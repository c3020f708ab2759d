# ============================================================================
# synth.tcl
# Synthesis of antigua_rsmp at the slow corner
# ============================================================================

lassign $argv out_dir taps sdc_file
set sources [lrange $argv 3 end]

set kit      $::env(PDK_ROOT)/sky130A/libs.ref
set platform $::env(FLOW_HOME)/platforms/sky130hd

set_thread_count 4

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
# The SRAM's views, unless the make names another macro's
set sram_lib   $kit/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
set sram_lef   $kit/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef
set sram_model $kit/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v
foreach {name variable} {SYNTH_SRAM_LIB sram_lib SYNTH_SRAM_LEF sram_lef SYNTH_SRAM_MODEL sram_model} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        set $variable $::env($name)
    }
}
read_liberty $sram_lib

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $sram_lef

# Take the DONT_USE list from the platform so that layout never meets a barred cell
set channel [open $platform/config.mk]
regexp {DONT_USE_CELLS \+=((?:[^\n]*\\\n)*[^\n]*)} [read $channel] -> dont_use
close $channel
set_dont_use [string map {\\ { }} $dont_use]

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------

# Keep every register under its own name and polarity for the equivalence proofs
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_cells

# The SRAM wrapper sets VERBOSE, which only the kit's simulation model declares.
# Read as a library file, the model gives the parameter a home and the
# Liberty cell still stands in its place.
read_rtl -top antigua_rsmp -parameter TAPS=$taps \
    -library_file $sram_model {*}$sources
read_sdc -read_dir /opt/signoff $sdc_file

# Synthesis takes an input without a port delay to arrive at the end of the
# cycle, even under the delay bound that the SDC puts on rst_n, and would
# then build the reset fan-out for a path that does not exist. A zero delay
# on clk_oct tells it that rst_n switches at the clock edge.
set_input_delay 0.0 -clock clk_oct [get_ports rst_n]

# ----------------------------------------------------------------------------
# Build and write
# ----------------------------------------------------------------------------

file delete -force $out_dir/stages
synthesize -stages $out_dir/stages

write_netlist $out_dir/antigua_rsmp.v
write_register_record $out_dir/registers.tsv
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_checks -path_count 4 > $out_dir/paths.txt
file delete $out_dir/clocks.txt
foreach clock [all_clocks] {
    report_checks -to $clock -format end >> $out_dir/clocks.txt
}
report_estimate -path_count 4 > $out_dir/estimate.txt
report_check_types > $out_dir/limits.txt
