# ============================================================================
# views_model.tcl
# Timing model of one mode at one corner
# ============================================================================

foreach library $::env(VIEWS_LIBERTY) {
    read_liberty $library
}
read_db $::env(VIEWS_DESIGN)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# set_driving_cell is disabled while the standalone SDC is read, so that no
# port driver enters the model. The chip puts its own drivers on the pins.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}

read_sdc $::env(VIEWS_SDC)

rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell

read_spef $::env(VIEWS_SPEF)

# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------

# The setup and hold arcs carry the mode's 5% derates and the delay arcs do
# not. The chip's own cell derate brings the delays to the flat figures.
# out_clk gets a combinational arc from the source clock of the mode.
write_timing_model -library_name $::env(VIEWS_LIBRARY) $::env(VIEWS_MODEL)
