# Picture of a layout from its DEF

foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# layers and net groups left out of the picture, so the cells show under the wiring
set options {}
if {[info exists ::env(IMAGE_HIDE)]} {
  foreach control $::env(IMAGE_HIDE) {
    lappend options -display_option [list $control false]
  }
}
save_image -resolution $::env(IMAGE_RESOLUTION) {*}$options $::env(IMAGE_FILE)
