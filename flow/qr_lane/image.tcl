# Picture of a layout from its DEF

foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Pin Markers" visible true
gui::set_display_controls "Misc/Background" visible true
save_image -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_FILE)
