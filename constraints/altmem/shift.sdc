# ============================================================================
# shift.sdc
# Sign-off mode shift of release 5.0
# ============================================================================

# ----------------------------------------------------------------------------
# Scan clock
# ----------------------------------------------------------------------------

create_clock -name scan_clk -period 40.0 [get_ports scan_clk]

set_clock_uncertainty -setup 1.200 [get_clocks scan_clk]
set_clock_uncertainty -hold  0.050 [get_clocks scan_clk]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

# Mode case analysis: shift holds scan_mode and scan_en high. This opens the
# scan leg of the clock mux, closes both functional legs, gives the hclk
# registers scan_clk, opens every clock gate and bypasses the reset
# synchronizers.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]
# Mode case analysis: the tester holds the functional clocks low while
# shifting, so the clock mux's own registers, which run on the sample clocks,
# stand still.
set_case_analysis 0 [get_ports {clk_oct clk_lid hclk}]
# Mode case analysis: rst_n and hresetn are held high in both test modes,
# because in scan mode each domain takes its reset straight from its pin,
# past the synchronizers, and a low level would clear the chains. Both
# resets stay timed in oct and lidar.
set_case_analysis 1 [get_ports {rst_n hresetn}]

# ----------------------------------------------------------------------------
# Forwarded clock
# ----------------------------------------------------------------------------

set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
if {$tree_built} {
    create_generated_clock -name out_clk -source [get_ports scan_clk] -master_clock scan_clk -divide_by 1 [get_ports out_clk]
    set_clock_uncertainty -setup 1.200 [get_clocks out_clk]
    set_clock_uncertainty -hold  0.050 [get_clocks out_clk]
    set_propagated_clock [all_clocks]
}

source [file join [file dirname [info script]] environment.sdc]
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Tester ports
# ----------------------------------------------------------------------------

# The tester drives and samples every data port against scan_clk while
# shifting.
set test_inputs [get_ports {adc_ref[*] adc_beat0[*] adc_beat1[*] adc_sweep_start
                            hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready
                            scan_in[*]}]
set test_outputs [get_ports {out_data[*] out_valid out_sweep_end hreadyout hrdata[*] hresp scan_out[*]}]

set outside [at_mean_arrival scan_clk]
set_input_delay  {*}$outside -max 16.0 $test_inputs
set_input_delay  {*}$outside -min 0.0  $test_inputs
set_output_delay {*}$outside -max 16.0 $test_outputs
set_output_delay {*}$outside -min 0.0  $test_outputs
