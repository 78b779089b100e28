# Strip geometry of bd_eval, common to the floorplan, macro, pin and grid steps

# Every place is in microns from the die's lower left corner. The sizes come
# from the masters in the database and the flow's settings, so a new lane
# abstract moves the whole strip with it.

proc strip_master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "master $name is not loaded"
  }
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

proc instances_of {master_name} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  lsort -dictionary $names
}

proc strip_snap {value grid} {
  expr {round(ceil($value / $grid - 1e-6)) * $grid}
}

proc strip_geometry {} {
  set site_width 0.054
  set row_height 0.270

  lassign [strip_master_size qr_lane] lane_width lane_height
  lassign [strip_master_size fakeram7_256x256] store_width store_height
  lassign [strip_master_size fakeram7_256x32] queue_width queue_height

  set margin $::env(BD_CORE_MARGIN)
  set channel $::env(BD_CHANNEL_WIDTH)
  set gap $::env(BD_ACCESS_GAP)
  set column $::env(BD_COLUMN_WIDTH)

  # core height: the lanes span it
  set rows [expr {int(ceil($lane_height / $row_height - 1e-6))}]
  set core_height [expr {$rows * $row_height}]

  # centre: gap, store, column, store, store, column, store, gap
  set centre [strip_snap [expr {2 * $gap + 4 * $store_width + 2 * $column}] $site_width]
  set core_width [expr {4 * $lane_width + 2 * $channel + $centre}]

  set g [dict create]
  dict set g lane_width $lane_width
  dict set g lane_height $lane_height
  dict set g store_width $store_width
  dict set g store_height $store_height
  dict set g queue_width $queue_width
  dict set g queue_height $queue_height
  dict set g margin $margin
  dict set g channel $channel
  dict set g gap $gap
  dict set g column $column
  dict set g centre $centre
  dict set g rows $rows
  dict set g core_width $core_width
  dict set g core_height $core_height
  dict set g band [expr {$core_height - $store_height}]
  dict set g die_width [expr {$core_width + 2 * $margin}]
  dict set g die_height [expr {$core_height + 2 * $margin}]

  # west to east
  set x $margin
  dict set g lane0 $x
  set x [expr {$x + $lane_width}]
  dict set g channel01 [list $x [expr {$x + $channel}]]
  set x [expr {$x + $channel}]
  dict set g lane1 $x
  set x [expr {$x + $lane_width}]
  dict set g centre_x [list $x [expr {$x + $centre}]]

  # The spare width of the centre goes to the two columns alike.
  set column [expr {($centre - 2 * $gap - 4 * $store_width) / 2.0}]
  dict set g column $column
  set s [expr {$x + $gap}]
  dict set g store0 $s
  dict set g column_a [list [expr {$s + $store_width}] [expr {$s + $store_width + $column}]]
  dict set g store1 [expr {$s + $store_width + $column}]
  dict set g store2 [expr {$s + 2 * $store_width + $column}]
  dict set g column_b [list [expr {$s + 3 * $store_width + $column}] [expr {$s + 3 * $store_width + 2 * $column}]]
  dict set g store3 [expr {$s + 3 * $store_width + 2 * $column}]

  set x [expr {$x + $centre}]
  dict set g lane2 $x
  set x [expr {$x + $lane_width}]
  dict set g channel23 [list $x [expr {$x + $channel}]]
  set x [expr {$x + $channel}]
  dict set g lane3 $x

  # The stores hang from the core's north edge on the M4 track grid, so
  # their pins meet tracks; the queue stands at the south end of column A,
  # lifted off the core's edge so that wires pass under it from one side of
  # the column to the other.
  set store_y [expr {floor(($margin + $core_height - $store_height) / 0.048) * 0.048}]
  dict set g store_y $store_y
  lassign [dict get $g column_a] a0 a1
  dict set g queue_x [strip_snap [expr {($a0 + $a1 - $queue_width) / 2.0}] $site_width]
  dict set g queue_y [expr {$margin + $::env(BD_QUEUE_LIFT)}]

  # places on the 1 nm manufacturing grid
  dict for {key value} $g {
    if {$key ne "rows"} {
      dict set g $key [lmap v $value {expr {round($v * 1000) / 1000.0}}]
    }
  }
  return $g
}

proc strip_report {g} {
  puts "bd_eval outline"
  puts [format "  lanes          4 x %7.3f um (qr_lane abstract, %.3f um high)" \
    [dict get $g lane_width] [dict get $g lane_height]]
  puts [format "  channels       2 x %7.3f um (limit 10 um)" [dict get $g channel]]
  puts [format "  centre         %11.3f um = 2 x %.2f gap + 4 x %.2f store + 2 x %.3f column" \
    [dict get $g centre] [dict get $g gap] [dict get $g store_width] [dict get $g column]]
  puts [format "  core           %7.3f x %7.3f um (%d rows; band under the stores %.2f um)" \
    [dict get $g core_width] [dict get $g core_height] [dict get $g rows] [dict get $g band]]
  puts [format "  die            %7.3f x %7.3f um with %.2f um margins, aspect %.2f" \
    [dict get $g die_width] [dict get $g die_height] [dict get $g margin] \
    [expr {[dict get $g die_width] / [dict get $g die_height]}]]
}
