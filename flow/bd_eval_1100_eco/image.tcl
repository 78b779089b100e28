# Picture of the used spares and their nets in the routed top, from a DEF

foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# A spare gate is used once its output has a net. Those spares and every net they
# join are highlighted over the cells, in the window that holds them.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set spares {}
set nets {}
foreach inst [$block getInsts] {
  if {![string match spare_g* [$inst getName]] || [string match spare_g*_tie* [$inst getName]]} {
    continue
  }
  set used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set used 1
    }
  }
  if {!$used} {
    continue
  }
  lappend spares $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && $net ni $nets} {
      lappend nets $net
    }
  }
}
if {[llength $spares] == 0} {
  error "no used spare in $::env(IMAGE_DEF)"
}

set left 1e12
set bottom 1e12
set right -1e12
set top -1e12
foreach net $nets {
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set left [expr {min($left, [$box xMin])}]
    set bottom [expr {min($bottom, [$box yMin])}]
    set right [expr {max($right, [$box xMax])}]
    set top [expr {max($top, [$box yMax])}]
  }
}
set margin [expr {4.0 * $units}]
set area [lmap value [list [expr {$left - $margin}] [expr {$bottom - $margin}] [expr {$right + $margin}] \
  [expr {$top + $margin}]] {expr {$value / $units}}]
puts "image: [llength $spares] spares, [llength $nets] nets, area $area um"

foreach inst $spares {
  select -type Inst -name [$inst getName] -highlight 0
}
foreach net $nets {
  select -type Net -name [$net getName] -highlight 1
}
set options {}
foreach {control value} {
  "Nets/Signal" false
  "Nets/Clock" false
  "Misc/Instances/Names" false
} {
  lappend options -display_option [list $control $value]
}
save_image -area $area -resolution $::env(IMAGE_RESOLUTION) {*}$options $::env(IMAGE_FILE)
exit
