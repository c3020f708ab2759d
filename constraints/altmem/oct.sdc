# ============================================================================
# oct.sdc
# Sign-off mode oct of release 5.0
# ============================================================================

set core_clock       clk_oct
set idle_clock       clk_lid
set core_period      10.0
set core_uncertainty 0.300
set adc_input_ns     4.0
set out_valid_ns     4.5

source [file join [file dirname [info script]] functional.sdc]
