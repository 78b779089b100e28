# Lane outline from the utilization target, before initialize_floorplan

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.270

proc master_area {master dbu} {
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# cell and macro area, with every DFFHQN counted as its SDFH twin
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master $dbu]}]
    continue
  }
  set area [master_area $master $dbu]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
    set area [master_area [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $dbu]
    incr flops
  }
  set cell_area [expr {$cell_area + $area}]
}

# Clock tree, repair and hold buffers add to the scan netlist; the growth
# factor stands for them, so that the routed lane lands on the target.
set target $::env(LANE_UTILIZATION)
set growth $::env(LANE_LAYOUT_GROWTH)
set height $::env(LANE_CORE_HEIGHT)
set final_cells [expr {$cell_area * $growth}]

# taps: one endcap at each row end and one tap each 25 um of row
set tap_area [master_area [$db findMaster $::env(TAP_CELL_NAME)] $dbu]
set rows [expr {int(round($height / $row_height))}]
set width 80.0
for {set i 0} {$i < 4} {incr i} {
  set taps [expr {$rows * (2 + ceil($width / 25.0))}]
  set width [expr {($final_cells + $macro_area + $taps * $tap_area) / ($target * $height)}]
}
set sites [expr {int(ceil($width / $site_width))}]
set width [expr {$sites * $site_width}]

# The outline was frozen with the RTL. The width derived above is printed as
# the target's, and the frozen width is the one laid out.
set derived $width
if {[info exists ::env(LANE_CORE_WIDTH)]} {
  set width $::env(LANE_CORE_WIDTH)
}
set height [expr {$rows * $row_height}]
set margin $::env(LANE_CORE_MARGIN)

puts "lane outline"
puts [format "  synthesized cells, scan flops counted  %9.1f um2 (%d flops)" $cell_area $flops]
puts [format "  after tree and repair (x %.2f)          %9.1f um2" $growth $final_cells]
puts [format "  taps                                   %9.1f um2" [expr {$taps * $tap_area}]]
puts [format "  macros                                 %9.1f um2" $macro_area]
puts [format "  core at %.0f%% utilization                %9.1f um2, %.3f um wide" [expr {$target * 100}] \
  [expr {$derived * $height}] $derived]
puts [format "  frozen core width %.3f um, utilization %.1f%%" $width \
  [expr {100.0 * ($final_cells + $macro_area + $taps * $tap_area) / ($width * $height)}]]
puts [format "  core %.3f x %.3f um, die %.3f x %.3f um" $width $height \
  [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]

set channel $::env(LANE_STRIP_CHANNEL)
set centre $::env(LANE_STRIP_CENTRE)
set strip_margin $::env(LANE_STRIP_MARGIN)
set aspect $::env(LANE_STRIP_ASPECT)
set area [expr {$width * $height}]
set fixed [expr {2 * $channel + $centre + 2 * $strip_margin + 8 * $margin - $aspect * (2 * $margin + 2 * $strip_margin)}]
set strip_height [expr {($fixed + sqrt($fixed * $fixed + 16.0 * $aspect * $area)) / (2 * $aspect)}]
set strip_rows [expr {int(round($strip_height / $row_height))}]
set top_width [expr {4 * ($width + 2 * $margin) + 2 * $channel + $centre + 2 * $strip_margin}]
set top_height [expr {$height + 2 * $margin + 2 * $strip_margin}]

puts "strip of four lanes"
puts [format "  top width    4 x (core width + 2 x %.2f) + 2 x %.2f channel + %.2f centre + 2 x %.2f margin" \
  $margin $channel $centre $strip_margin]
puts [format "  top height   core height + 2 x %.2f + 2 x %.2f margin" $margin $strip_margin]
puts [format "  top width = %.1f x top height, core width x core height = %.1f um2" $aspect $area]
puts [format "  %.1f x core height^2 - %.3f x core height - %.1f = 0" $aspect $fixed [expr {4 * $area}]]
puts [format "  core height %.3f um, on the row grid %d rows = %.3f um" $strip_height $strip_rows \
  [expr {$strip_rows * $row_height}]]
puts [format "  set core height %.3f um: top die %.3f x %.3f um, aspect %.3f" $height $top_width $top_height \
  [expr {$top_width / $top_height}]]

set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA) [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]
