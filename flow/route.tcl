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
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
