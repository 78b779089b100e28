# Spare cell groups, after global placement and scan stitching

source $::env(SPARE_STITCH_TCL)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# group contents
proc read_group {path} {
  set contents {}
  set in [open $path]
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    lassign $line kind cell vt count tie
    set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_$vt]
    if {$master eq "NULL"} {
      error "spares: no cell ${cell}_ASAP7_75t_$vt"
    }
    lappend contents [list $kind $master $count $tie]
  }
  close $in
  return $contents
}

# Cells of a group in two rows: a list of {name master row offset}, the
# widths of both rows, and the offset of the group's point in the first row.
# The AND3 and AO21 that a two-gate change takes stand side by side at the
# point, and a group without them centres its first row there.
proc arrange {contents} {
  set db [ord::get_db]
  set members [list [list tielo [$db findMaster TIELOx1_ASAP7_75t_R]] [list tiehi [$db findMaster TIEHIx1_ASAP7_75t_R]]]
  foreach entry $contents {
    lassign $entry kind master count
    for {set k 0} {$k < $count} {incr k} {
      lappend members [list ${kind}_$k $master]
    }
  }
  set pair {}
  set others {}
  set total 0
  foreach member $members {
    incr total [[lindex $member 1] getWidth]
    if {[lindex $member 0] in {and3_0 ao21_0}} {
      lappend pair $member
    } else {
      lappend others $member
    }
  }
  if {[llength $pair] != 2} {
    set pair {}
    set others $members
  }

  set width 0
  foreach member $pair {
    incr width [[lindex $member 1] getWidth]
  }
  set first {}
  set second {}
  foreach member $others {
    set size [[lindex $member 1] getWidth]
    if {$second eq "" && $width + $size <= ($total + 1) / 2} {
      lappend first $member
      incr width $size
    } else {
      lappend second $member
    }
  }
  set half [expr {[llength $first] / 2}]
  set first [concat [lrange $first 0 [expr {$half - 1}]] $pair [lrange $first $half end]]

  set cells {}
  set widths {}
  set anchor [expr {$width / 2}]
  foreach row {0 1} members [list $first $second] {
    set offset 0
    foreach member $members {
      lassign $member name master
      if {$row == 0 && [llength $pair] == 2 && $name eq "and3_0"} {
        set anchor $offset
      }
      lappend cells [list $name $master $row $offset]
      incr offset [$master getWidth]
    }
    lappend widths $offset
  }
  if {[llength $pair] == 2} {
    incr anchor [expr {([[lindex $pair 0 1] getWidth] + [[lindex $pair 1 1] getWidth]) / 2}]
  }
  list $cells $widths $anchor
}

set general [read_group $::env(SPARE_GROUP)]
set field_contents [read_group $::env(SPARE_FIELD_GROUP)]
set general_shape [arrange $general]
set field_shape [arrange $field_contents]

# placeable ground
# Row spans by height, less the hard and soft blockages (the lanes' access
# gaps, the band under the queue), the fixed cells (taps) and the groups
# already placed. The flow sources hooks inside a procedure, so the tables
# that the procedures below read are global.
proc corners {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc inside {box x y} {
  lassign $box x0 y0 x1 y1
  expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}
}

proc overlaps {box x0 y0 x1 y1} {
  lassign $box bx0 by0 bx1 by1
  expr {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1}
}

set ::row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set ::rows [dict create]
foreach row [$block getRows] {
  lassign [corners [$row getBBox]] x0 y0 x1 y1
  dict lappend ::rows [expr {$y0 / $::row_height}] [list $x0 $x1 [$row getSite] $row]
}
set ::blockages [lmap blockage [$block getBlockages] {corners [$blockage getBBox]}]
set ::fixed [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER} && [[$inst getMaster] getType] ne "BLOCK"} {
    lassign [corners [$inst getBBox]] x0 y0 x1 y1
    dict lappend ::fixed [expr {$y0 / $::row_height}] [list $x0 $x1]
  }
}
set ::taken {}

proc placeable {x y} {
  set key [expr {$y / $::row_height}]
  if {![dict exists $::rows $key]} {
    return 0
  }
  foreach span [dict get $::rows $key] {
    if {$x >= [lindex $span 0] && $x < [lindex $span 1]} {
      foreach box $::blockages {
        if {[inside $box $x $y]} {
          return 0
        }
      }
      return 1
    }
  }
  return 0
}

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

# Where a group of the shape stands for a point: its two rows, each as
# {row x0 x1 y0}, or "" when it does not fit there. The first row holds the
# point and the second lies above it, or below at the top of the area; both
# start on the same site, free of blockages, fixed cells and other groups, and
# within the point's fence or outside every fence.
proc group_rows {shape x y} {
  lassign $shape cells widths anchor
  set key [expr {$y / $::row_height}]
  set fence [fence_at $x $y]
  foreach other [list [expr {$key + 1}] [expr {$key - 1}]] {
    set strip {}
    foreach row_key [list $key $other] width $widths {
      if {![dict exists $::rows $row_key]} {
        break
      }
      set found ""
      foreach span [dict get $::rows $row_key] {
        lassign $span sx0 sx1 site row
        if {$x >= $sx0 && $x < $sx1} {
          set found $span
          break
        }
      }
      if {$found eq ""} {
        break
      }
      lassign $found sx0 sx1 site row
      set step [$site getWidth]
      if {$strip eq ""} {
        set start [expr {$sx0 + (($x - $anchor - $sx0) / $step) * $step}]
      }
      set end [expr {$start + $width}]
      set y0 [expr {$row_key * $::row_height}]
      set y1 [expr {$y0 + $::row_height}]
      if {$start < $sx0 || $end > $sx1} {
        break
      }
      set clear 1
      foreach box $::blockages {
        if {[overlaps $box $start $y0 $end $y1]} {
          set clear 0
          break
        }
      }
      if {$clear && [dict exists $::fixed $row_key]} {
        foreach cell [dict get $::fixed $row_key] {
          if {$start < [lindex $cell 1] && [lindex $cell 0] < $end} {
            set clear 0
            break
          }
        }
      }
      if {$clear} {
        foreach box $::taken {
          if {[overlaps $box $start $y0 $end $y1]} {
            set clear 0
            break
          }
        }
      }
      if {$clear} {
        foreach corner_x [list $start [expr {$end - 1}]] {
          if {[fence_at $corner_x [expr {$y0 + 1}]] ne $fence} {
            set clear 0
          }
        }
      }
      if {!$clear} {
        break
      }
      lappend strip [list $row $start $end $y0]
    }
    if {[llength $strip] == 2} {
      return $strip
    }
  }
  return ""
}

# nearest point to the centre of a box where a group fits, on a 0.54 um lattice
proc group_site {shape box} {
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
        if {![inside $box $x $y] || ![placeable $x $y] || [group_rows $shape $x $y] eq ""} {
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

# registers, and the control registers among them
set registers {}
set control_registers {}
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  lassign [corners [$inst getBBox]] x0 y0 x1 y1
  set name [$inst getName]
  set centre [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
  lappend registers [list $name {*}$centre]
  if {[matches $name $::env(SPARE_CONTROL)] && ![matches $name $::env(SPARE_CONTROL_EXCEPT)]} {
    set fence [$inst getGroup]
    lappend control_registers [list {*}$centre [expr {$fence eq "NULL" ? "" : [$fence getName]}]]
  }
}

# Samples: the placeable ground every 1 um, and every control register at its
# place, each with the reach it needs less the margin.
set core [corners [$block getCoreArea]]
lassign $core core_x0 core_y0 core_x1 core_y1
set margin [um $::env(SPARE_MARGIN)]
set reach [expr {[um $::env(SPARE_REACH)] - $margin}]
set control_reach [expr {[um $::env(SPARE_CONTROL_REACH)] - $margin}]
set sample_step [um 1.0]
set samples {}
for {set y [expr {$core_y0 + $sample_step / 2}]} {$y < $core_y1} {incr y $sample_step} {
  for {set x [expr {$core_x0 + $sample_step / 2}]} {$x < $core_x1} {incr x $sample_step} {
    if {[placeable $x $y]} {
      lappend samples [list $x $y $reach]
    }
  }
}
set ground [llength $samples]

# Global placement leaves some registers over blockages and macros, and some
# inside a fence they do not belong to (or outside their own), all of which
# detailed placement moves to the nearest legal row. Such a register is
# sampled at the nearest ground sample of its own fence, or outside every
# fence, instead. In the first top with fixed groups two load registers left
# at (502.8, 58.7) um in channel23_stage ended at (398, 35) um, 20.8 um from
# the nearest AND3 and AO21.
proc fence_name {x y} {
  set fence [fence_at $x $y]
  expr {$fence eq "NULL" ? "" : [$fence getName]}
}
set sample_fences [lmap sample $samples {fence_name {*}[lrange $sample 0 1]}]
set moved 0
foreach register $control_registers {
  lassign $register x y fence
  if {![placeable $x $y] || [fence_name $x $y] ne $fence} {
    set best ""
    foreach sample [lrange $samples 0 [expr {$ground - 1}]] sample_fence $sample_fences {
      lassign $sample sx sy
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$sample_fence eq $fence && ($best eq "" || $distance < $best_distance)} {
        set best [list $sx $sy]
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "spares: no ground of [expr {$fence eq "" ? "no fence" : $fence}] for the control register at\
        ([expr {double($x) / $dbu}], [expr {double($y) / $dbu}]) um"
    }
    lassign $best x y
    incr moved
  }
  lappend samples [list $x $y $control_reach]
}

# grid points
# The nearest point where a group fits to the centre of each SPARE_GRID cell.
set grid [um $::env(SPARE_GRID)]
set points {}
for {set y0 $core_y0} {$y0 < $core_y1} {incr y0 $grid} {
  for {set x0 $core_x0} {$x0 < $core_x1} {incr x0 $grid} {
    set site [group_site $general_shape [list $x0 $y0 [expr {min($x0 + $grid, $core_x1)}] [expr {min($y0 + $grid, $core_y1)}]]]
    if {$site ne ""} {
      lappend points $site
    }
  }
}

# Samples by 10 um tile, so that each point looks only at those it can reach.
set tile [um 10]
set tiles [dict create]
set index 0
foreach sample $samples {
  lassign $sample x y
  dict lappend tiles "[expr {$x / $tile}] [expr {$y / $tile}]" $index
  incr index
}
set span [expr {max($reach, $control_reach) / $tile + 1}]
set covers {}
set coverers [lrepeat [llength $samples] {}]
set index 0
foreach point $points {
  lassign $point px py
  set covered {}
  set tx [expr {$px / $tile}]
  set ty [expr {$py / $tile}]
  for {set i -$span} {$i <= $span} {incr i} {
    for {set j -$span} {$j <= $span} {incr j} {
      set key "[expr {$tx + $i}] [expr {$ty + $j}]"
      if {![dict exists $tiles $key]} {
        continue
      }
      foreach sample [dict get $tiles $key] {
        lassign [lindex $samples $sample] x y need
        if {abs($x - $px) + abs($y - $py) <= $need} {
          lappend covered $sample
          lset coverers $sample [concat [lindex $coverers $sample] $index]
        }
      }
    }
  }
  lappend covers $covered
  incr index
}

# Grid points are taken until every sample lies within its reach of a group:
# the point that covers most samples still open goes first, ties to the
# first in the grid's order.
set counts [lmap covered $covers {llength $covered}]
set open [lrepeat [llength $samples] 1]
set left [llength $samples]
set chosen {}
while {$left > 0} {
  set best -1
  set best_count 0
  set index 0
  foreach count $counts {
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
      foreach other [lindex $coverers $sample] {
        lset counts $other [expr {[lindex $counts $other] - 1}]
      }
    }
  }
  lappend chosen $best
}
if {$left > 0} {
  set index 0
  foreach flag $open {
    if {$flag} {
      lassign [lindex $samples $index] x y need
      puts [format "spares: sample at (%.2f, %.2f) um out of reach, needs %.2f um" [expr {double($x) / $dbu}] \
        [expr {double($y) / $dbu}] [expr {double($need) / $dbu}]]
    }
    incr index
  }
  error "spares: $left samples of the placeable ground and control registers are out of every grid point's reach"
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

# Groups are made, placed on legal sites and fixed, so that detailed placement
# legalizes the other cells around them and every group keeps its point. Every
# input goes to the group's tie net of its kind and every output stays open.
proc place_group {index shape contents x y label} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set strip [group_rows $shape $x $y]
  if {$strip eq ""} {
    error "spares: group $index no longer fits at ([expr {double($x) / $dbu}], [expr {double($y) / $dbu}]) um"
  }
  set prefix spare_g$index
  set ties [dict create]
  foreach {value pin} {lo L hi H} {
    dict set ties $value [odb::dbNet_create $block ${prefix}_$value]
  }
  set tie_of [dict create]
  foreach entry $contents {
    dict set tie_of [lindex $entry 0] [lindex $entry 3]
  }
  set fence [fence_at $x $y]
  set count 0
  foreach cell [lindex $shape 0] {
    lassign $cell name master row offset
    set inst [odb::dbInst_create $block $master ${prefix}_$name]
    if {$name in {tielo tiehi}} {
      set value [string range $name 3 end]
      [$inst findITerm [expr {$value eq "lo" ? "L" : "H"}]] connect [dict get $ties $value]
    } else {
      set tie [dict get $tie_of [regsub {_[0-9]+$} $name ""]]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
          $iterm connect [dict get $ties $tie]
        }
      }
    }
    lassign [lindex $strip $row] site_row start end y0
    $inst setOrient [$site_row getOrient]
    $inst setLocation [expr {$start + $offset}] $y0
    $inst setPlacementStatus FIRM
    if {$fence ne "NULL"} {
      $fence addInst $inst
    }
    incr count
  }
  foreach part $strip {
    lassign $part site_row start end y0
    lappend ::taken [list $start $y0 $end [expr {$y0 + $::row_height}]]
  }
  puts [format "spares: group %d at (%.2f, %.2f) um%s%s" $index [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
    $label [expr {$fence ne "NULL" ? ", in [$fence getName]" : ""}]]
  return $count
}

set index 0
set cells 0
foreach point $chosen {
  lassign $point x y
  incr cells [place_group $index $general_shape $general $x $y ""]
  incr index
}
set groups $index

# field groups
# Each field is a list of register patterns joined by "|". Its registers are
# taken along the longer side of their box, SPARE_FIELD_BITS at a time, and
# each run gets a field group at the free place nearest its centre.
set bits $::env(SPARE_FIELD_BITS)
foreach field $::env(SPARE_FIELDS) {
  set patterns [split $field |]
  set members {}
  foreach register $registers {
    if {[matches [lindex $register 0] $patterns]} {
      lappend members $register
    }
  }
  if {[llength $members] == 0} {
    error "spares: no register of the field $field"
  }
  set xs [lmap register $members {lindex $register 1}]
  set ys [lmap register $members {lindex $register 2}]
  set along [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set members [lsort -integer -index $along $members]
  for {set first 0} {$first < [llength $members]} {incr first $bits} {
    set run [lrange $members $first [expr {$first + $bits - 1}]]
    set cx [expr {round([tcl::mathop::+ {*}[lmap register $run {lindex $register 1}]] / double([llength $run]))}]
    set cy [expr {round([tcl::mathop::+ {*}[lmap register $run {lindex $register 2}]] / double([llength $run]))}]
    set around [um 15]
    set site [group_site $field_shape [list [expr {$cx - $around}] [expr {$cy - $around}] [expr {$cx + $around}] [expr {$cy + $around}]]]
    if {$site eq ""} {
      error "spares: no place for a field group within 15 um of ([expr {double($cx) / $dbu}], [expr {double($cy) / $dbu}]) um"
    }
    incr cells [place_group $index $field_shape $field_contents {*}$site ", field [lindex $patterns 0], [llength $run] bits"]
    incr index
  }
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
puts "spares: $index groups, [expr {$index - $groups}] of them field groups, $cells cells, $ground samples of the ground\
  and [llength $control_registers] control registers within reach ($moved of them off their ground, sampled at its edge)"
