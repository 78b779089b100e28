# Clock tree mends after the builder: far channels, SRAM clocks, trunk repeater

set block [ord::get_db_block]
set db [ord::get_db]

proc box_center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc load_place {iterm} {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    return [box_center [$iterm getBBox]]
  }
  box_center [[$iterm getInst] getBBox]
}

proc net_loads {net} {
  lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}
}

# clock nets behind core_clk, through buffers, inverters and clock gates; the
# ungated ones are those reached through buffers and inverters alone
set clock_nets [dict create]
set front [list [list [[$block findBTerm core_clk] getNet] 1]]
while {[llength $front] > 0} {
  lassign [lindex $front 0] net free
  set front [lrange $front 1 end]
  if {[dict exists $clock_nets [$net getName]]} {
    continue
  }
  dict set clock_nets [$net getName] [list $net $free]
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV)} $master]} {
      lappend front [list [[$inst findITerm Y] getNet] $free]
    } elseif {[string match ICG* $master] && [$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend front [list [[$inst findITerm GCLK] getNet] 0]
    }
  }
}

# far channels
# The lanes leave no room for cells, so the builder's legalized buffers for
# the lane 0 and lane 3 channels landed at the centre's edges, 120 um from
# their loads across a lane: the channel gates then drove that wire and came
# about 300 ps late. Every tree buffer whose loads all lie in one channel, the
# lane clock pin on its edge included, is moved beside them and joins that
# channel's fence, which legalization would otherwise push it out of.
set channels {}
foreach group [$block getGroups] {
  set region [$group getRegion]
  if {$region eq "NULL"} {
    continue
  }
  foreach box [$region getBoundaries] {
    lappend channels [list [expr {[$box xMin] - 1000}] [$box yMin] [expr {[$box xMax] + 1000}] [$box yMax] \
      [$box xMin] [$box xMax] $group]
  }
}
proc channel_of {channels x y} {
  foreach channel $channels {
    lassign $channel x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return $channel
    }
  }
  return ""
}
set moved 0
for {set pass 0} {$pass < 3} {incr pass} {
  dict for {name entry} $clock_nets {
    set net [lindex $entry 0]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} {
      continue
    }
    set loads [net_loads $net]
    if {[llength $loads] == 0} {
      continue
    }
    set channel ""
    set sum_x 0
    set sum_y 0
    foreach iterm $loads {
      lassign [load_place $iterm] x y
      set here [channel_of $channels $x $y]
      if {$here eq "" || ($channel ne "" && $here ne $channel)} {
        set channel ""
        break
      }
      set channel $here
      incr sum_x $x
      incr sum_y $y
    }
    if {$channel eq ""} {
      continue
    }
    lassign [box_center [$driver getBBox]] dx dy
    if {[channel_of [list $channel] $dx $dy] ne ""} {
      continue
    }
    lassign $channel - - - - inner_x0 inner_x1 group
    set x [expr {$sum_x / [llength $loads]}]
    set x [expr {max($inner_x0, min($inner_x1 - [[$driver getMaster] getWidth], $x))}]
    $driver setLocation $x [expr {$sum_y / [llength $loads]}]
    $driver setPlacementStatus PLACED
    if {[$driver getGroup] eq "NULL"} {
      $group addInst $driver
    }
    incr moved
  }
}
puts "clock tree: $moved buffers moved into the lane 0 and lane 3 channels"

# SRAM clocks
# The builder would give the SRAMs a macro tree of their own, clocked well
# before the registers, so their clock pins were left off the tree. Each gets
# a buffer of its own beside the pin, fed from the net that feeds the nearest
# leaf buffer of the ungated tree, so it is clocked with that leaf's registers.
# The pin takes 25 fF, hence the large buffer.
set leaves {}
dict for {name entry} $clock_nets {
  lassign $entry net free
  if {!$free} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  set flops 0
  foreach iterm [net_loads $net] {
    if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      incr flops
    }
  }
  if {$flops > 0} {
    lappend leaves [list {*}[box_center [$driver getBBox]] $driver]
  }
}
set index 0
foreach inst [$block getInsts] {
  if {![string match fakeram7_* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm clk]
  if {[$pin getNet] ne "NULL"} {
    continue
  }
  lassign [box_center [$pin getBBox]] px py
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf x y driver
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  set buffer [odb::dbInst_create $block [$db findMaster BUFx16f_ASAP7_75t_R] "sram_clock_buffer_$index"]
  set net [odb::dbNet_create $block "sram_clock_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  # beside the macro edge that holds the pin
  set macro [$inst getBBox]
  if {$px - [$macro xMin] < [$macro xMax] - $px} {
    set bx [expr {[$macro xMin] - 1000 - [[$buffer getMaster] getWidth]}]
  } else {
    set bx [expr {[$macro xMax] + 1000}]
  }
  $buffer setLocation $bx $py
  $buffer setPlacementStatus PLACED
  puts [format "%s clock from beside %s, %.1f um away" [$inst getName] [$best getName] [expr {$best_distance / 1000.0}]]
  incr index
}

# trunk repeater
# No cell fits between the west pin and the lane 0 channel, so the port drove
# the whole 240 um trunk to the builder's root at the centre's edge. A
# repeater in the channel, level with the pin, halves that wire.
set port_net [[$block findBTerm core_clk] getNet]
set channel01 [lindex [lsort -integer -index 4 $channels] 0]
lassign $channel01 - - - - inner_x0 inner_x1 group
set repeater [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_R] core_clk_trunk_buffer]
set trunk [odb::dbNet_create $block core_clk_trunk]
$trunk setSigType CLOCK
foreach iterm [net_loads $port_net] {
  $iterm disconnect
  $iterm connect $trunk
}
[$repeater findITerm A] connect $port_net
[$repeater findITerm Y] connect $trunk
lassign [box_center [[$block findBTerm core_clk] getBBox]] - pin_y
$repeater setLocation $inner_x0 $pin_y
$repeater setPlacementStatus PLACED
$group addInst $repeater
set_net_routing -layers M6-M7 [list [$port_net getName] [$trunk getName]]

global_connect
detailed_placement
estimate_parasitics -placement

# lane clock pins
# A lane captures at its pin's arrival plus its own insertion delay, which its
# timing view gives by the pin's slew. Each lane pin is delayed by buffers in
# front of it until that sum comes within a buffer's delay of the median
# arrival at the top's core registers.
proc lane_insertion {lib slew} {
  set text [read [open $lib]]
  regexp {lu_table_template\(template_2\)\s*\{[^\}]*index_1\("([^"]*)"\)} $text -> index
  regexp {timing_type : max_clock_tree_path;\s*cell_rise\(template_2\)\s*\{\s*values\("([^"]*)"\)} $text -> values
  set index [split $index ,]
  set values [split $values ,]
  for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $slew} {incr i} {}
  set x0 [lindex $index [expr {$i - 1}]]
  set x1 [lindex $index $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  expr {$y0 + ($y1 - $y0) * (min($slew, $x1) - $x0) / ($x1 - $x0)}
}

set arrivals {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL" && [dict exists $clock_nets [$net getName]]} {
      lappend arrivals [get_property [sta::find_pin "[$inst getName]/CLK"] arrival_max_rise]
    }
  }
}
set arrivals [lsort -real $arrivals]
set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
puts [format "core registers: clock arrival %.1f to %.1f ps, median %.1f" \
  [lindex $arrivals 0] [lindex $arrivals end] $median]

set step 25.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "qr_lane"} {
    continue
  }
  set pin [$inst findITerm core_clk]
  set sta_pin [sta::find_pin "[$inst getName]/core_clk"]
  set arrival [get_property $sta_pin arrival_max_rise]
  set insertion [lane_insertion $::env(BD_LANE_SLOW_LIB) [get_property $sta_pin slew_max_rise]]
  set count [expr {int(floor(($median - $arrival - $insertion) / $step))}]
  lassign [box_center [$pin getBBox]] px py
  for {set i 0} {$i < $count} {incr i} {
    set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_R] "[$inst getName]_clock_delay_$i"]
    set net [odb::dbNet_create $block "[$inst getName]_clock_$i"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$pin getNet]
    [$buffer findITerm Y] connect $net
    $pin disconnect
    $pin connect $net
    set lane_box [$inst getBBox]
    set bx [expr {$px < ([$lane_box xMin] + [$lane_box xMax]) / 2 ? [$lane_box xMin] - 1000 - [[$buffer getMaster] getWidth] : [$lane_box xMax] + 1000}]
    $buffer setLocation $bx $py
    $buffer setPlacementStatus PLACED
    set channel [channel_of $channels $bx $py]
    if {$channel ne ""} {
      [lindex $channel 6] addInst $buffer
    }
  }
  puts [format "%s clock pin: %.1f ps, insertion %.1f ps, %d delay buffers added" \
    [$inst getName] $arrival $insertion [expr {max($count, 0)}]]
}
detailed_placement
estimate_parasitics -placement
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "qr_lane"} {
    set sta_pin [sta::find_pin "[$inst getName]/core_clk"]
    set arrival [get_property $sta_pin arrival_max_rise]
    set insertion [lane_insertion $::env(BD_LANE_SLOW_LIB) [get_property $sta_pin slew_max_rise]]
    puts [format "%s registers at %.1f ps (pin %.1f, insertion %.1f)" [$inst getName] \
      [expr {$arrival + $insertion}] $arrival $insertion]
  }
}
