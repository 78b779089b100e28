# Spare cell groups, after global placement and scan stitching

source $::env(SPARE_STITCH_TCL)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# group contents
set contents {}
set in [open $::env(SPARE_GROUP)]
while {[gets $in line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  lassign $line kind cell vt count tie
  set master [$db findMaster ${cell}_ASAP7_75t_$vt]
  if {$master eq "NULL"} {
    error "spares: no cell ${cell}_ASAP7_75t_$vt"
  }
  lappend contents [list $kind $master $count $tie]
}
close $in

# placeable ground
# Row spans by height, less the hard and soft blockages (the lanes' access
# gaps, the band under the queue). The flow sources hooks inside a procedure,
# so the tables that the procedures below read are global.
proc corners {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc inside {box x y} {
  lassign $box x0 y0 x1 y1
  expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}
}

set ::row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set ::spans [dict create]
foreach row [$block getRows] {
  lassign [corners [$row getBBox]] x0 y0 x1 y1
  dict lappend ::spans [expr {$y0 / $::row_height}] [list $x0 $x1]
}
set ::blockages [lmap blockage [$block getBlockages] {corners [$blockage getBBox]}]

proc placeable {x y} {
  set key [expr {$y / $::row_height}]
  if {![dict exists $::spans $key]} {
    return 0
  }
  set in_row 0
  foreach span [dict get $::spans $key] {
    if {$x >= [lindex $span 0] && $x < [lindex $span 1]} {
      set in_row 1
      break
    }
  }
  if {!$in_row} {
    return 0
  }
  foreach box $::blockages {
    if {[inside $box $x $y]} {
      return 0
    }
  }
  return 1
}

# A group stands on two rows about 3.6 um wide; its point and the ends of
# that strip must be placeable.
proc group_fits {x y} {
  foreach dx [list 0 [um -1.9] [um 1.9]] {
    foreach dy [list 0 [um 0.4]] {
      if {![placeable [expr {$x + $dx}] [expr {$y + $dy}]]} {
        return 0
      }
    }
  }
  return 1
}

# nearest point to the centre of a box where a group fits, on a 0.54 um lattice
proc group_site {box} {
  lassign $box x0 y0 x1 y1
  set step [um 0.54]
  set cx [expr {($x0 + $x1) / 2}]
  set cy [expr {($y0 + $y1) / 2}]
  set reach [expr {max($x1 - $x0, $y1 - $y0) / 2 / $step + 1}]
  for {set ring 0} {$ring <= $reach} {incr ring} {
    set best ""
    set best_distance 0
    for {set i -$ring} {$i <= $ring} {incr i} {
      foreach j [lsort -unique [list [expr {$ring - abs($i)}] [expr {abs($i) - $ring}]]] {
        set x [expr {$cx + $i * $step}]
        set y [expr {$cy + $j * $step}]
        if {![inside $box $x $y] || ![group_fits $x $y]} {
          continue
        }
        set distance [expr {hypot($x - $cx, $y - $cy)}]
        if {$best eq "" || $distance < $best_distance} {
          set best [list $x $y]
          set best_distance $distance
        }
      }
    }
    if {$best ne ""} {
      return $best
    }
  }
  return ""
}

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# control tiles
# A tile of SPARE_CONTROL_REACH on a side is control logic when at least
# SPARE_CONTROL_SHARE of its registers belong to the units of SPARE_CONTROL,
# less SPARE_CONTROL_EXCEPT.
set core [corners [$block getCoreArea]]
lassign $core core_x0 core_y0 core_x1 core_y1
set control_reach [um $::env(SPARE_CONTROL_REACH)]
set reach [um $::env(SPARE_REACH)]
set ::registers [dict create]
set ::control [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  lassign [corners [$inst getBBox]] x0 y0 x1 y1
  set tile "[expr {(($x0 + $x1) / 2 - $core_x0) / $control_reach}] [expr {(($y0 + $y1) / 2 - $core_y0) / $control_reach}]"
  dict incr ::registers $tile
  set name [$inst getName]
  if {[matches $name $::env(SPARE_CONTROL)] && ![matches $name $::env(SPARE_CONTROL_EXCEPT)]} {
    dict incr ::control $tile
  }
}
proc is_control {tile} {
  if {![dict exists $::control $tile]} {
    return 0
  }
  expr {[dict get $::control $tile] >= $::env(SPARE_CONTROL_SHARE) * [dict get $::registers $tile]}
}

# samples of the placeable ground every 2 um, each with the reach it needs
set sample_step [um 2.0]
set samples {}
for {set y [expr {$core_y0 + $sample_step / 2}]} {$y < $core_y1} {incr y $sample_step} {
  for {set x [expr {$core_x0 + $sample_step / 2}]} {$x < $core_x1} {incr x $sample_step} {
    if {[placeable $x $y]} {
      set tile "[expr {($x - $core_x0) / $control_reach}] [expr {($y - $core_y0) / $control_reach}]"
      lappend samples [list $x $y [expr {[is_control $tile] ? $control_reach : $reach}]]
    }
  }
}

# grid points
# The nearest point where a group fits to the centre of each SPARE_GRID cell.
set grid [um $::env(SPARE_GRID)]
set points {}
for {set y0 $core_y0} {$y0 < $core_y1} {incr y0 $grid} {
  for {set x0 $core_x0} {$x0 < $core_x1} {incr x0 $grid} {
    set site [group_site [list $x0 $y0 [expr {min($x0 + $grid, $core_x1)}] [expr {min($y0 + $grid, $core_y1)}]]]
    if {$site ne ""} {
      lappend points $site
    }
  }
}

# Grid points are taken until every sample lies within its reach of a group:
# the point that covers most samples still open goes first, ties to the
# first in the grid's order.
set covers {}
foreach point $points {
  lassign $point px py
  set covered {}
  set index 0
  foreach sample $samples {
    lassign $sample x y need
    if {abs($x - $px) + abs($y - $py) <= $need} {
      lappend covered $index
    }
    incr index
  }
  lappend covers $covered
}
set open [lrepeat [llength $samples] 1]
set left [llength $samples]
set chosen {}
while {$left > 0} {
  set best -1
  set best_count 0
  set index 0
  foreach covered $covers {
    set count 0
    foreach sample $covered {
      incr count [lindex $open $sample]
    }
    if {$count > $best_count} {
      set best $index
      set best_count $count
    }
    incr index
  }
  if {$best < 0} {
    break
  }
  foreach sample [lindex $covers $best] {
    if {[lindex $open $sample]} {
      lset open $sample 0
      incr left -1
    }
  }
  lappend chosen $best
}
if {$left > 0} {
  error "spares: $left samples of the placeable ground are out of every grid point's reach"
}

# Points that later picks made redundant go, the latest first.
set hits [lrepeat [llength $samples] 0]
foreach best $chosen {
  foreach sample [lindex $covers $best] {
    lset hits $sample [expr {[lindex $hits $sample] + 1}]
  }
}
foreach best [lreverse $chosen] {
  set needed 0
  foreach sample [lindex $covers $best] {
    if {[lindex $hits $sample] == 1} {
      set needed 1
      break
    }
  }
  if {!$needed} {
    foreach sample [lindex $covers $best] {
      lset hits $sample [expr {[lindex $hits $sample] - 1}]
    }
    set chosen [lsearch -all -inline -not -exact $chosen $best]
  }
}
set chosen [lsort -integer -index 0 [lsort -integer -index 1 [lmap best $chosen {lindex $points $best}]]]

# the fence group, if any, whose region holds a point
proc fence_at {x y} {
  foreach group [[ord::get_db_block] getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
      continue
    }
    foreach box [$region getBoundaries] {
      if {[inside [corners $box] $x $y]} {
        return $group
      }
    }
  }
  return NULL
}

proc row_at {x y} {
  foreach row [[ord::get_db_block] getRows] {
    if {[inside [corners [$row getBBox]] $x $y]} {
      return $row
    }
  }
  return NULL
}

# groups
# Every input goes to the group's tie net of its kind and every output stays
# open. The cells stand in two rows centred on the point, and detailed
# placement legalizes them with the rest.
set index 0
set cells 0
foreach point $chosen {
  lassign $point x y
  set prefix spare_g$index
  set ties [dict create]
  set members {}
  # Tie cells never switch, so they are RVT, which leaks least.
  foreach {value cell pin} {lo TIELOx1 L hi TIEHIx1 H} {
    set tie [odb::dbInst_create $block [$db findMaster ${cell}_ASAP7_75t_R] ${prefix}_tie$value]
    set net [odb::dbNet_create $block ${prefix}_$value]
    [$tie findITerm $pin] connect $net
    dict set ties $value $net
    lappend members $tie
  }
  foreach entry $contents {
    lassign $entry kind master count tie
    for {set k 0} {$k < $count} {incr k} {
      set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$k]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
          $iterm connect [dict get $ties $tie]
        }
      }
      lappend members $inst
    }
  }

  set first [row_at $x $y]
  set second [row_at $x [expr {[[$first getBBox] yMax] + 1}]]
  if {$second eq "NULL"} {
    set second [row_at $x [expr {[[$first getBBox] yMin] - 1}]]
  }
  set width 0
  foreach inst $members {
    incr width [[$inst getMaster] getWidth]
  }
  set fence [fence_at $x $y]
  set row $first
  set start [expr {$x - $width / 4}]
  set cursor $start
  foreach inst $members {
    if {$row eq $first && $cursor - $start >= $width / 2} {
      set row $second
      set cursor $start
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $cursor [[$row getBBox] yMin]
    $inst setPlacementStatus PLACED
    if {$fence ne "NULL"} {
      $fence addInst $inst
    }
    incr cursor [[$inst getMaster] getWidth]
  }
  incr cells [llength $members]
  set tile "[expr {($x - $core_x0) / $control_reach}] [expr {($y - $core_y0) / $control_reach}]"
  puts [format "spares: group %d at (%.2f, %.2f) um%s%s" $index [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
    [expr {[is_control $tile] ? ", control logic" : ""}] [expr {$fence ne "NULL" ? ", in [$fence getName]" : ""}]]
  incr index
}
global_connect

# Gates, ties and tie nets are kept from repair and sizing. The flops are
# left unmarked, since a marked flop can stop the tree builder (ODB-0370);
# with the clock tied they are no sinks and lie on no timed path.
set_dont_touch [get_nets spare_g*]
foreach cell [get_cells spare_g*] {
  if {![string match SDFH* [get_property $cell ref_name]]} {
    set_dont_touch $cell
  }
}
puts "spares: $index groups, $cells cells, [llength $samples] samples of the ground within reach"
