# ============================================================================
# route_altmem.tcl
# Global routing settings of release 5.0
# ============================================================================

source [file join [file dirname [info script]] route.tcl]

# The feed bars take most of met4 beside each macro's side edges, and at
# the first north macro's outer corner the strip between the front end and
# the macro kept 6 tracks for 7 nets however far the placer was kept off
# (380 to 386 um, 1166 to 1173 um), so met2 keeps 0.20 in reserve here
# against the 0.25 of route.tcl
set_global_routing_layer_adjustment met2 0.20
