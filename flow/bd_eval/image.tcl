# Picture of the strip from a DEF

foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Cells, macros and fences, without the supply wires and the rails, which
# would cover the cells at this scale.
# A routed picture keeps the signal wires, which show the buses over the lanes.
set wires [expr {[info exists ::env(IMAGE_WIRES)] && $::env(IMAGE_WIRES)}]
set options {}
foreach {control value} {
  "Nets/*" $wires
  "Layers/M1" false
  "Layers/M2" false
  "Layers/M8" false
  "Layers/M9" false
  "Layers/V1" false
  "Layers/V8" false
  "Misc/Regions" true
  "Misc/Instances/Names" true
} {
  lappend options -display_option [list $control [subst $value]]
}
save_image -resolution $::env(IMAGE_RESOLUTION) {*}$options $::env(IMAGE_FILE)
