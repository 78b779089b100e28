# Picture of the ECO's cells in the routed top, from a DEF

foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# The new cells are highlighted over the start's cells, without wires, in the
# window that holds them with a margin.
set patterns $::env(IMAGE_CELLS)
proc is_new {name} {
  foreach pattern $::patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set left 1e9
set bottom 1e9
set right -1e9
set top -1e9
foreach inst [$block getInsts] {
  if {[is_new [$inst getName]]} {
    set box [$inst getBBox]
    set left [expr {min($left, [$box xMin])}]
    set bottom [expr {min($bottom, [$box yMin])}]
    set right [expr {max($right, [$box xMax])}]
    set top [expr {max($top, [$box yMax])}]
  }
}
if {$right < $left} {
  error "no ECO cell in $::env(IMAGE_DEF)"
}
set margin [expr {6.0 * $units}]
set area [lmap value [list [expr {$left - $margin}] [expr {$bottom - $margin}] [expr {$right + $margin}] \
  [expr {$top + $margin}]] {expr {$value / $units}}]

foreach pattern $patterns {
  select -type Inst -name $pattern -highlight 0
}
set options {}
foreach {control value} {
  "Nets/*" false
  "Misc/Instances/Names" false
} {
  lappend options -display_option [list $control $value]
}
save_image -area $area -resolution $::env(IMAGE_RESOLUTION) {*}$options $::env(IMAGE_FILE)
exit
