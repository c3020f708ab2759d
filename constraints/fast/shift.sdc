# ============================================================================
# shift.sdc
# Sign-off mode shift of the 100 MHz grade
# ============================================================================

# The test modes run on scan_clk alone and are those of release 2.0
source [file join [file dirname [info script]] .. shift.sdc]
