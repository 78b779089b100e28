# Register files around a central MAC array

# Every MAC reads all four register files each cycle and writes its updates
# back, while the load port writes both copies of a beat. So the four files
# stand in two columns that face each other across a channel holding the MAC
# array, one pair flush with the north edge of the core and one with the south
# edge, their pin edges toward the channel. The west pair is mirrored (MY) to
# turn its pins east. The band between the pairs carries the reflector buffer,
# norm unit and sequencer, and the west strip the port registers.

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set channel [expr {round($::env(LANE_MAC_CHANNEL) * $dbu)}]
set site [expr {round(0.054 * $dbu)}]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [list [$inst getName] $inst]
  }
}
if {[llength $macros] != 4} {
  error "expected four register files, found [llength $macros]"
}
set macros [lsort -dictionary -index 0 $macros]

set master [[lindex $macros 0 1] getMaster]
set width [$master getWidth]
set height [$master getHeight]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set west_x [expr {(($middle - $channel / 2 - $width - [$core xMin]) / $site) * $site + [$core xMin]}]
set east_x [expr {$west_x + $width + $channel}]
# place_macro may move a file by up to one M4 pitch to put its pins on track,
# so the north pair starts one pitch low to stay inside the core.
set pitch [[[[ord::get_db] getTech] findLayer M4] getPitch]
set north_y [expr {[$core yMax] - $height - $pitch}]
set south_y [$core yMin]

# name order: north-west, north-east, south-west, south-east
set places [list \
  [list $west_x $north_y MY] [list $east_x $north_y R0] \
  [list $west_x $south_y MY] [list $east_x $south_y R0]]

# place_macro shifts each file onto the M4 tracks of its pins. The pins are
# 24 nm wide on a 36 nm grid of M3 tracks; where a track runs through a pin,
# the router drops a via there whose M4 enclosure reaches the file's supply
# bars (spacing faults on every mirrored file in the first route). So each
# file then moves sideways until its pins sit 6 nm past an M3 track.
set m3_tracks [[$block findTrackGrid [[[ord::get_db] getTech] findLayer M3]] getGridX]
foreach entry $macros place $places {
  lassign $entry name inst
  lassign $place x y orient
  place_macro -macro_name $name -orientation $orient \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]

  set pin [[$inst findITerm {rdata_out[0]}] getBBox]
  set track [lindex $m3_tracks [expr {[lsearch -integer -sorted -bisect $m3_tracks [$pin xMin]]}]]
  set shift [expr {round(0.006 * $dbu) - ([$pin xMin] - $track)}]
  set box [$inst getBBox]
  $inst setPlacementStatus PLACED
  place_macro -macro_name $name -orientation $orient -exact \
    -location [list [expr {double([$box xMin] + $shift) / $dbu}] [expr {double([$box yMin]) / $dbu}]]

  set box [$inst getBBox]
  puts [format "register file %s at (%.3f, %.3f) %s, %s" $name [expr {double([$box xMin]) / $dbu}] \
    [expr {double([$box yMin]) / $dbu}] [$inst getOrient] [$inst getPlacementStatus]]
}

# M5 over the pin columns
# Where an M5 track runs over a pin, the router can also reach the pin from
# above, and the via's M4 enclosure again reaches the file's supply bars
# (two markers in one route). An M5 obstruction over each file's pin column
# leaves the pins to M4 wires from the side.
set m5 [[ord::get_db_tech] findLayer M5]
foreach entry $macros {
  lassign $entry name inst
  set x0 {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    lappend x0 [$pin xMin]
    lappend x1 [$pin xMax]
    lappend y0 [$pin yMin]
    lappend y1 [$pin yMax]
  }
  set margin [expr {round(0.03 * $dbu)}]
  odb::dbObstruction_create $block $m5 [expr {[tcl::mathfunc::min {*}$x0] - $margin}] [tcl::mathfunc::min {*}$y0] \
    [expr {[tcl::mathfunc::max {*}$x1] + $margin}] [tcl::mathfunc::max {*}$y1]
  unset x0 x1 y0 y1
}
