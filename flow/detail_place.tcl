# ============================================================================
# detail_place.tcl
# Tie padding and spare cells before legalization
# ============================================================================

source [file join [file dirname [info script]] padding.tcl]
source [file join [file dirname [info script]] spares.tcl]
