# ============================================================================
# padding.tcl
# Tie cell padding before each legalization
# ============================================================================

# Tie cells keep a site free on each side, because conb_1 abutting o21ai_0
# or and3_1 breaks the kit's rule npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
