# ============================================================================
# lidar.sdc
# Sign-off mode lidar of release 5.0
# ============================================================================

set core_clock       clk_lid
set idle_clock       clk_oct
set core_period      20.0
set core_uncertainty 0.600
set adc_input_ns     8.0
set out_valid_ns     9.0

source [file join [file dirname [info script]] functional.sdc]
