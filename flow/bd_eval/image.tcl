# Picture of the strip from a DEF

foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# cells, macros, regions and blockages over the signal layers; no supply wires
set options {}
foreach {control value} {
  "Nets/Power" false
  "Nets/Ground" false
  "Layers/M8" false
  "Layers/M9" false
  "Layers/V8" false
  "Misc/Regions" true
  "Misc/Instances/Names" true
} {
  lappend options -display_option [list $control $value]
}
save_image -resolution $::env(IMAGE_RESOLUTION) {*}$options $::env(IMAGE_FILE)
