# ============================================================================
# oct.sdc
# Sign-off mode oct, clk_oct on clk_core
# ============================================================================

set core_clock       clk_oct
set idle_clock       clk_lid
set core_period      12.5
set core_uncertainty 0.375
set adc_input_ns     5.0
set out_valid_ns     5.625

source [file join [file dirname [info script]] functional.sdc]
