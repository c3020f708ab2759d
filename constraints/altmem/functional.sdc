# ============================================================================
# functional.sdc
# Clocks and interfaces of release 5.0
# ============================================================================

# ----------------------------------------------------------------------------
# Source clocks
# ----------------------------------------------------------------------------

create_clock -name clk_oct -period 10.0 [get_ports clk_oct]
create_clock -name clk_lid -period 20.0 [get_ports clk_lid]
create_clock -name hclk    -period 25.0 [get_ports hclk]

set_clock_uncertainty -setup 0.300 [get_clocks clk_oct]
set_clock_uncertainty -setup 0.600 [get_clocks clk_lid]
set_clock_uncertainty -setup 0.750 [get_clocks hclk]
set_clock_uncertainty -hold  0.050 [get_clocks {clk_oct clk_lid hclk}]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

# Mode case analysis: scan is off in both functional modes, which closes the
# scan leg's enable, keeps every clock gate on its functional enable and gives
# the hclk registers hclk.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
# Mode case analysis: no tester is attached in the functional modes, and
# scan_clk is held low.
set_case_analysis 0 [get_ports scan_clk]

# ----------------------------------------------------------------------------
# Clock mux
# ----------------------------------------------------------------------------

# The legs are found by query because the mux is flattened. A leg whose gate is
# not clocked from the core clock's port is closed in this mode.
foreach gate_out [get_pins -hierarchical */GCLK] {
    if {![string match *u_clkmux* [get_full_name $gate_out]]} continue
    set gate_clock [get_pins -of_objects [get_cells -of_objects $gate_out] -filter "name == CLK"]
    set gate_sources [lmap pin [get_fanin -to $gate_clock -startpoints_only] {get_full_name $pin}]
    if {$core_clock in $gate_sources} continue
    # Mode case analysis: CTRL.MODE or scan_mode keeps this leg's gate closed
    # in this mode, so its output stays low and only the core clock's leg
    # reaches clk_core.
    set_case_analysis 0 $gate_out
}

# ----------------------------------------------------------------------------
# Forwarded clock
# ----------------------------------------------------------------------------

# out_clk is created once the tree exists, because the tree builder stops on a
# generated clock behind the clock mux (CTS-0114). Until then the east outputs
# are timed against the core clock, which is the same edge with ideal clocks.
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
if {$tree_built} {
    create_generated_clock -name out_clk -source [get_ports $core_clock] -master_clock $core_clock -divide_by 1 [get_ports out_clk]
    set_clock_uncertainty -setup $core_uncertainty [get_clocks out_clk]
    set_clock_uncertainty -hold  0.050 [get_clocks out_clk]
    set_propagated_clock [all_clocks]
    set out_reference out_clk
} else {
    set out_reference $core_clock
}

source [file join [file dirname [info script]] environment.sdc]
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# ADC interface
# ----------------------------------------------------------------------------

set adc_inputs [get_ports {adc_ref[*] adc_beat0[*] adc_beat1[*] adc_sweep_start}]

set outside [at_mean_arrival $core_clock]
set_input_delay {*}$outside -max $adc_input_ns $adc_inputs
set_input_delay {*}$outside -min 0.0 $adc_inputs

# The ADC counts its delay from the clock at the pin, which puts the whole
# insertion delay into hold at the capture registers. OpenSTA keeps one delay
# for each clock edge of a port, so a second delay on the core clock would
# replace the one above. The pin timing goes on a virtual clock with the same
# edges instead, whose launch has no tree.
create_clock -name adc_pin -period $core_period
set_clock_uncertainty -setup $core_uncertainty [get_clocks adc_pin]
set_clock_uncertainty -hold  0.050 [get_clocks adc_pin]
set_input_delay -clock adc_pin -max $adc_input_ns -add_delay $adc_inputs
set_input_delay -clock adc_pin -min 0.0 -add_delay $adc_inputs

# ----------------------------------------------------------------------------
# Output stream
# ----------------------------------------------------------------------------

set out_ports [get_ports {out_data[*] out_valid out_sweep_end}]

# The window is timed on the launching out_clk edge (multicycle below): the
# maximum delay is negative because an output must settle by out_valid_ns
# after that edge, and the minimum of 0 keeps it from changing before the
# edge. A timer may warn on every read that the minimum lies over the
# maximum. The warning is expected, and the delays must stay as they are.
set_output_delay -clock $out_reference -max -$out_valid_ns $out_ports
set_output_delay -clock $out_reference -min 0.0 $out_ports

# Multicycle: the specification bounds each output against the out_clk edge
# that launched it (settled by 45% of the period after that edge, changed
# no earlier than the edge), so setup is checked on the launching edge. The
# output register and out_clk both take that edge from clk_core, so no
# other edge can be meant.
set_multicycle_path 0 -setup -to $out_ports
# Multicycle: hold on the launching edge too, paired with the line above,
# which is the same-edge window of the specification.
set_multicycle_path -1 -hold -to $out_ports

# ----------------------------------------------------------------------------
# AHB interface
# ----------------------------------------------------------------------------

# hresetn is released synchronously to hclk, so it is timed as a bus input
set ahb_inputs  [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready hresetn}]
set ahb_outputs [get_ports {hreadyout hrdata[*] hresp}]

set outside [at_mean_arrival hclk]
set_input_delay  {*}$outside -max 12.5 $ahb_inputs
set_input_delay  {*}$outside -min 0.0  $ahb_inputs
set_output_delay {*}$outside -max 12.5 $ahb_outputs
set_output_delay {*}$outside -min 0.0  $ahb_outputs

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# The chains' ports carry no function in these modes, since scan_en holds
# every flop on its functional input. They get the ADC budget against the
# core clock so that every port stays timed once the chains are stitched.
set scan_inputs  [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

set outside [at_mean_arrival $core_clock]
set_input_delay  {*}$outside -max $adc_input_ns $scan_inputs
set_input_delay  {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max $adc_input_ns $scan_outputs
set_output_delay {*}$outside -min 0.0 $scan_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# Asynchronous input: rst_n is asserted without a clock and released through
# two-stage synchronizers, so its delay is bounded by one core period.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
# Asynchronous input: no hold relation exists between rst_n and any clock.
set_false_path -hold -from [get_ports rst_n]

# Asynchronous input: hresetn also reaches the power-on synchronizers of both
# legs and of the core through por_n. That path counts from the bus input
# delay, so its bound is that delay plus one core period.
set_max_delay -ignore_clock_latency [expr {12.5 + $core_period}] -from [get_ports hresetn] -to [get_clocks [list $core_clock $idle_clock]]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# Crossing: the core reaches the AHB side only through synchronizers and
# handshakes whose data stays stable, so skew is bounded to one core period.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks $core_clock] -to [get_clocks hclk]
# Crossing: the AHB side reaches the core the same way.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks hclk] -to [get_clocks $core_clock]
# Crossing: no hold relation between the core clock and hclk.
set_false_path -hold -from [get_clocks $core_clock] -to [get_clocks hclk]
# Crossing: no hold relation between hclk and the core clock.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks $core_clock]

# Crossing: the idle leg's select synchronizers take the request from hclk and
# the state of the open leg, and its state returns to hclk and the core
# through synchronizers, so these paths are bounded like the ones above.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks $idle_clock] -to [get_clocks $core_clock]
# Crossing: the open leg's select synchronizers see the idle leg's state.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks $core_clock] -to [get_clocks $idle_clock]
# Crossing: CTRL.MODE reaches the idle leg's select synchronizer.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks hclk] -to [get_clocks $idle_clock]
# Crossing: the idle leg's state reaches STATUS through a synchronizer.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks $idle_clock] -to [get_clocks hclk]
# Crossing: no hold relation between the idle clock and the core clock.
set_false_path -hold -from [get_clocks $idle_clock] -to [get_clocks $core_clock]
# Crossing: no hold relation between the core clock and the idle clock.
set_false_path -hold -from [get_clocks $core_clock] -to [get_clocks $idle_clock]
# Crossing: no hold relation between hclk and the idle clock.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks $idle_clock]
# Crossing: no hold relation between the idle clock and hclk.
set_false_path -hold -from [get_clocks $idle_clock] -to [get_clocks hclk]
