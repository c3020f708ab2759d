# ============================================================================
# image.tcl
# Layout picture from a stage's DEF
# ============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/$::env(IMAGE_STAGE).def

# Supply straps would hide the cells and the channels. At 3.7 um a pixel
# the picture is about 1,200 pixels wide. IMAGE_AREA draws a window at
# 0.2 um a pixel instead, with the cells named by IMAGE_HIGHLIGHT filled.
proc draw_layout {} {
  gui::fit
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  # The placement picture shows cell density, which the cells themselves
  # are too small to show at this scale
  if {$::env(IMAGE_STAGE) eq "3_place"} {
    gui::set_display_controls "Nets/*" visible false
    gui::set_heatmap Placement rebuild
    gui::set_display_controls "Heat Maps/Placement Density" visible true
  }
  if {[info exists ::env(IMAGE_AREA)]} {
    # Wiring hides the cells at this scale, so only their outlines are
    # drawn and the highlighted ones are filled
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Layers/*" visible false
    foreach pattern $::env(IMAGE_HIGHLIGHT) {
      select -type Inst -name $pattern -highlight 0
    }
    gui::clear_selections
    save_image -area $::env(IMAGE_AREA) -resolution 0.2 $::env(REPORTS_DIR)/$::env(IMAGE_STAGE)_area.png
  } else {
    save_image -resolution 3.7 $::env(REPORTS_DIR)/$::env(IMAGE_STAGE).png
  }
}

gui::show draw_layout false
