# ============================================================================
# floorplan_fast.tcl
# Scan swap and ADC padding of the 100 MHz grade
# ============================================================================

source [file join [file dirname [info script]] scan_swap.tcl]
source [file join [file dirname [info script]] adc_padding.tcl]
