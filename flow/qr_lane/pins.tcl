# Lane pins, every signal on the west edge

# The west edge faces the strip's centre for lanes placed R0; the mirrored
# lanes turn it east. The clock sits at the middle of the edge, the load bus
# just north of it and the result bus just south, so both buses meet the
# top's channel registers with the shortest wires.

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set middle [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
set pitch 0.192

proc bus_bits {block pattern} {
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name] && [$bterm getSigType] ne "POWER" && [$bterm getSigType] ne "GROUND"} {
      lappend names $name
    }
  }
  lsort -dictionary $names
}

proc place_column {names start step} {
  set y $start
  foreach name $names {
    place_pin -pin_name $name -layer M4 -location [list 0 $y] -force_to_die_boundary
    set y [expr {$y + $step}]
  }
  return $y
}

# clock, with two free tracks on each side
place_pin -pin_name core_clk -layer M4 -location [list 0 $middle] -force_to_die_boundary

# load bus, northward from the clock
set north [list ld_valid ld_last ld_ready {*}[bus_bits $block {ld_data\[*}]]
set y [place_column $north [expr {$middle + 3 * $pitch}] $pitch]

# reset and test inputs beyond it
set controls [list core_rst_n test_mode scan_en {*}[bus_bits $block {scan_in\[*}]]
place_column $controls [expr {$y + 2 * $pitch}] $pitch

# result bus, southward from the clock
set south [list res_valid res_ready {*}[bus_bits $block {res_data\[*}]]
set y [place_column $south [expr {$middle - 3 * $pitch}] [expr {-$pitch}]]

# scan outputs beyond it
place_column [bus_bits $block {scan_out\[*}] [expr {$y - 2 * $pitch}] [expr {-$pitch}]

# every port must now have a place
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE" && [$bterm getSigType] ni {POWER GROUND}} {
    error "port [$bterm getName] has no place on the west edge"
  }
}
