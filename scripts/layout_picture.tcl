# ============================================================================
# layout_picture.tcl : PNG of a placed or routed database
# ============================================================================

# The image is drawn by the GUI's own event loop, so the script runs once
# to load the database and once more inside the GUI to save the picture.
if {![info exists ::picture_in_gui]} {
  read_db $::env(PICTURE_DB)
  set ::picture_in_gui 1
  gui::show "source [info script]" false
} else {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Instances/*" visible true
  # A routed picture shows the signal layers and leaves the fill out.
  if {[info exists ::env(PICTURE_ROUTING)]} {
    gui::set_display_controls "Nets/Signal" visible true
    gui::set_display_controls "Nets/Clock" visible true
    foreach layer {M2 M3 M4 M5 M6 M7} {
      gui::set_display_controls "Layers/$layer" visible true
    }
    gui::set_display_controls "Instances/Physical/*" visible false
  }
  gui::fit
  save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
}
