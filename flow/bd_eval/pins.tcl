# Top pins by edge, each across from the logic it feeds

source $::env(BD_FLOW)/geometry.tcl

set g [strip_geometry]
set block [ord::get_db_block]
set die_width [dict get $g die_width]
set die_height [dict get $g die_height]

proc port_bits {block pattern} {
  set names {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]] && [$bterm getSigType] ni {POWER GROUND}} {
      lappend names [$bterm getName]
    }
  }
  lsort -dictionary $names
}

# y of a lane pin in the strip; lanes stand on the core's south edge and
# mirroring about the y axis keeps their pins' heights
proc lane_pin_y {name} {
  set master [[ord::get_db] findMaster qr_lane]
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    error "qr_lane has no pin $name"
  }
  set box [$mterm getBBox]
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  expr {$::env(BD_CORE_MARGIN) + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}
}

proc place_row {names layer x0 y0 dx dy} {
  set x $x0
  set y $y0
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    set x [expr {$x + $dx}]
    set y [expr {$y + $dy}]
  }
}

# west: lane inputs level with the lane pins they feed
# core_clk starts its M6 trunk at the height of the lane clock pins, and the
# scan and reset inputs run straight over lane 0 to its east-facing pins.
foreach name {core_clk core_rst_n test_mode scan_en} {
  place_pin -pin_name $name -layer M6 -location [list 0 [lane_pin_y $name]] -force_to_die_boundary
}
for {set k 0} {$k < 8} {incr k} {
  place_pin -pin_name "scan_in\[$k\]" -layer M6 -location [list 0 [lane_pin_y "scan_in\[$k\]"]] \
    -force_to_die_boundary
}

# west and east: ring domain, under the lanes' result bus
set ring_y [expr {[lane_pin_y "scan_out\[7\]"] - 3.0}]
set pitch 0.384
set ring_west [list ring_clk ring_rst_n scan_in\[8\] ring_in_valid {*}[port_bits $block {ring_in_data\[*}]]
place_row $ring_west M6 0 $ring_y 0 [expr {-$pitch}]
set ring_east [list scan_out\[8\] ring_out_valid {*}[port_bits $block {ring_out_data\[*}]]
place_row $ring_east M6 $die_width $ring_y 0 [expr {-$pitch}]

# east: scan outputs level with lane 3's
for {set k 0} {$k < 8} {incr k} {
  place_pin -pin_name "scan_out\[$k\]" -layer M6 \
    -location [list $die_width [lane_pin_y "scan_out\[$k\]"]] -force_to_die_boundary
}

# north: channel estimates, spread over the centre
lassign [dict get $g centre_x] c0 c1
set chest [list chest_valid chest_first chest_ready {*}[port_bits $block {chest_user\[*}] \
  {*}[port_bits $block {chest_data\[*}]]
set span [expr {$c1 - $c0 - 2 * [dict get $g gap] - 4.0}]
set pitch [expr {floor($span / [llength $chest] / 0.048) * 0.048}]
set x [expr {($c0 + $c1 - $pitch * ([llength $chest] - 1)) / 2.0}]
place_row $chest M5 $x $die_height $pitch 0

# south: candidates under column A, west of the queue, whose pins face them
set cand [list cand_valid cand_ready {*}[port_bits $block {cand_data\[*}]]
set west [expr {[lindex [dict get $g column_a] 0] + 0.5}]
set east [expr {[dict get $g queue_x] - 0.5}]
set pitch [expr {floor(($east - $west) / [llength $cand] / 0.048) * 0.048}]
place_row $cand M5 [expr {($west + $east - $pitch * ([llength $cand] - 1)) / 2.0}] 0 $pitch 0

# south: rates under column B, spread over its width
set rate [list rate_valid rate_last rate_ready {*}[port_bits $block {rate_data\[*}]]
lassign [dict get $g column_b] b0 b1
set pitch [expr {floor(($b1 - $b0 - 1.0) / [llength $rate] / 0.048) * 0.048}]
place_row $rate M5 [expr {($b0 + $b1 - $pitch * ([llength $rate] - 1)) / 2.0}] 0 $pitch 0

# every port must now have a place
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE" && [$bterm getSigType] ni {POWER GROUND}} {
    error "port [$bterm getName] has no place"
  }
}
