# ============================================================================
# route.tcl
# Global routing settings
# ============================================================================

source [file join [file dirname [info script]] padding.tcl]

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

# Signals only below met5, which holds the supply straps
set_routing_layers -signal met1-met4 -clock met3-met4

# Set here rather than in the floorplan, because the placer reads them too and
# then inflates the cells of a flat block.
#
# About 720 nets cross the central channel beside the coefficient column, where
# only met1 and met3 run east to west. Reserves of 0.45 and 0.10 on these two
# overflowed some 300 gcell edges there, so they keep less, and the detailed
# router still closes that area without violations.
set_global_routing_layer_adjustment met1 0.15
set_global_routing_layer_adjustment met2 0.25
set_global_routing_layer_adjustment met3 0.00
set_global_routing_layer_adjustment met4 0.10
