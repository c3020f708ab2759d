# ============================================================================
# tapcell.tcl
# Row cutting and well taps
# ============================================================================

# Rows stop at the macro halo. The 60 um channels keep 40 um rows, long
# enough for taps, so every cell beside a macro is within 14 um of one.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
tapcell \
  -distance 14 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo_x \
  -halo_width_y $halo_y
