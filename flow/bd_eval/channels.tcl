# Far lanes' bus stages placed in their channels, and the access gaps

source $::env(BD_FLOW)/geometry.tcl

set g [strip_geometry]
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

proc is_register {inst} {
  regexp {^(DFF|SDF)} [[$inst getMaster] getName]
}

proc is_repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc pin_y {iterm} {
  set box [$iterm getBBox]
  expr {([$box yMin] + [$box yMax]) / 2}
}

# Registers wired to a lane's ld_ and res_ pins, each with the height of its
# pin: back through buffers and inverters from the lane's inputs, and forward
# through up to two gates from its outputs (the stage's reset gating).
proc lane_stage_registers {block lane} {
  set found [dict create]
  foreach iterm [$lane getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![regexp {^(ld|res)_} [[$iterm getMTerm] getName]]} {
      continue
    }
    set y [pin_y $iterm]
    set front [list [list $net 0]]
    while {[llength $front] > 0} {
      lassign [lindex $front 0] net depth
      set front [lrange $front 1 end]
      foreach other [$net getITerms] {
        set inst [$other getInst]
        if {[[$inst getMaster] isBlock]} {
          continue
        }
        if {[$iterm isInputSignal] && [$other isOutputSignal]} {
          if {[is_register $inst]} {
            dict set found [$inst getName] $y
          } elseif {[is_repeater $inst] && $depth < 4} {
            lappend front [list [[$inst findITerm A] getNet] [expr {$depth + 1}]]
          }
        } elseif {[$iterm isOutputSignal] && [$other isInputSignal]} {
          if {[is_register $inst]} {
            if {[[$other getMTerm] getName] eq "D"} {
              dict set found [$inst getName] $y
            }
          } elseif {$depth < 2} {
            foreach out [$inst getITerms] {
              if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                lappend front [list [$out getNet] [expr {$depth + 1}]]
              }
            }
          }
        }
      }
    }
  }
  return $found
}

# Sites of the channel's rows that placed cells (taps, endcaps) leave free,
# as {y x0 x1} spans in database units.
proc free_spans {block x0 x1} {
  set placed {}
  foreach inst [$block getInsts] {
    set ibox [$inst getBBox]
    if {[$inst isPlaced] && [$ibox xMax] > $x0 && [$ibox xMin] < $x1 && ![[$inst getMaster] isBlock]} {
      dict lappend placed [$ibox yMin] [list [$ibox xMin] [$ibox xMax]]
    }
  }
  set spans {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= $x0 || [$box xMin] >= $x1} {
      continue
    }
    set used {}
    if {[dict exists $placed [$box yMin]]} {
      set used [dict get $placed [$box yMin]]
    }
    set x [$box xMin]
    foreach span [lsort -integer -index 0 $used] {
      lassign $span a b
      if {$a > $x} {
        lappend spans [list [$box yMin] $x $a [$row getOrient]]
      }
      set x [expr {max($x, $b)}]
    }
    if {$x < [$box xMax]} {
      lappend spans [list [$box yMin] $x [$box xMax] [$row getOrient]]
    }
  }
  return $spans
}

# Each stage register goes to the free site nearest its pin's height, packed
# against the lane's port edge, and stays there (FIRM) through placement.
proc place_stage {block registers spans from_west} {
  set placed 0
  foreach entry [lsort -integer -index 1 [lmap {name y} $registers {list $name $y}]] {
    lassign $entry name y
    set inst [$block findInst $name]
    set width [[$inst getMaster] getWidth]
    set best -1
    set best_cost 0
    for {set i 0} {$i < [llength $spans]} {incr i} {
      lassign [lindex $spans $i] row_y a b
      if {$b - $a < $width} {
        continue
      }
      set cost [expr {abs($row_y - $y)}]
      if {$best < 0 || $cost < $best_cost} {
        set best $i
        set best_cost $cost
      }
    }
    if {$best < 0} {
      error "no room in the channel for $name"
    }
    lassign [lindex $spans $best] row_y a b orient
    # the row's orientation first, since the location is that of the turned cell
    $inst setOrient $orient
    if {$from_west} {
      $inst setLocation $a $row_y
      lset spans $best [list $row_y [expr {$a + $width}] $b $orient]
    } else {
      $inst setLocation [expr {$b - $width}] $row_y
      lset spans $best [list $row_y $a [expr {$b - $width}] $orient]
    }
    $inst setPlacementStatus FIRM
    incr placed
  }
  return $placed
}

# The stage's own gates: those between its registers and the lane pins or
# the centre, its clock gates and the logic of their enables.
proc stage_cells {block lane registers} {
  set cells [dict keys $registers]
  set nets {}
  foreach name $cells {
    set inst [$block findInst $name]
    foreach pin {D QN} {
      lappend nets [[$inst findITerm $pin] getNet]
    }
    set clock [[$inst findITerm CLK] getNet]
    foreach iterm [$clock getITerms] {
      set gate [$iterm getInst]
      if {[$iterm isOutputSignal] && [string match ICG* [[$gate getMaster] getName]]} {
        lappend cells [$gate getName]
        lappend nets [[$gate findITerm ENA] getNet]
      }
    }
  }
  foreach iterm [$lane getITerms] {
    if {[regexp {^(ld|res)_} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  foreach net [lsort -unique $nets] {
    if {$net eq "NULL" || [llength [$net getITerms]] > 8} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![[$inst getMaster] isBlock] && ![is_register $inst]} {
        lappend cells [$inst getName]
      }
    }
  }
  lsort -unique $cells
}

# Lane 0 faces the channel east of it with its port edge, lane 3 the channel
# west of it, so the stages hug the channel's west and east sides. Each
# channel is a fence that holds its stage alone, so the centre's logic cannot
# spill into it.
set lanes [instances_of qr_lane]
foreach lane_name [list [lindex $lanes 0] [lindex $lanes 3]] channel_key {channel01 channel23} from_west {1 0} {
  set lane [$block findInst $lane_name]
  set registers [lane_stage_registers $block $lane]
  if {[dict size $registers] == 0} {
    error "no stage registers found at $lane_name"
  }
  lassign [dict get $g $channel_key] x0 x1
  set spans [free_spans $block [expr {round($x0 * $dbu)}] [expr {round($x1 * $dbu)}]]
  set placed [place_stage $block $registers $spans $from_west]

  set y0 [dict get $g margin]
  set y1 [expr {$y0 + [dict get $g core_height]}]
  set region [odb::dbRegion_create $block "${channel_key}_stage"]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region "${channel_key}_stage"]
  set cells [stage_cells $block $lane $registers]
  foreach name $cells {
    $group addInst [$block findInst $name]
  }
  puts [format "  %-10s %4d stage registers of %s placed by their pins, %d cells fenced in %.2f to %.2f um" \
    $channel_key $placed $lane_name [llength $cells] $x0 $x1]
}

# access gaps
# Nothing is placed between a lane's port edge and the outer stores, so the
# lane pins and the stores' backs keep their routing access.
set store_y [dict get $g store_y]
set top [expr {[dict get $g margin] + [dict get $g core_height]}]
set lane1_east [expr {[dict get $g lane1] + [dict get $g lane_width]}]
create_blockage -region [list $lane1_east $store_y [dict get $g store0] $top]
set store3_east [expr {[dict get $g store3] + [dict get $g store_width]}]
create_blockage -region [list $store3_east $store_y [dict get $g lane2] $top]

# The band under the queue is kept for the wires that pass from one side of
# column A to the other. Its rows hold taps, so the blockage is soft: global
# placement leaves it empty and legalization may still use it.
set queue_x [dict get $g queue_x]
create_blockage -soft -region [list [expr {$queue_x - 0.54}] [dict get $g margin] \
  [expr {$queue_x + [dict get $g queue_width] + 0.54}] [dict get $g queue_y]]
