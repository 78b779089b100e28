# Clock tree mends after the builder: far channels, SRAM clocks, trunk repeater

source $::env(BD_TOOL_HOOKS)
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

# buffers behind clock gates
# The clock gates are the RTL's ICGx1 wrappers, and the builder puts a gate's
# first buffer at the middle of its loads: the far channels' load gates then
# drove 7 to 10 fF of wire through their weak output and came 35 to 60 ps late.
# A first buffer more than 10 um from its gate moves beside the gate, so that
# the buffer drives the long wire.
set beside 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set loads [net_loads [[$inst findITerm GCLK] getNet]]
  if {[llength $loads] != 1} {
    continue
  }
  set buffer [[lindex $loads 0] getInst]
  if {![regexp {^BUF} [[$buffer getMaster] getName]]} {
    continue
  }
  lassign [box_center [$inst getBBox]] gx gy
  lassign [box_center [$buffer getBBox]] bx by
  if {abs($gx - $bx) + abs($gy - $by) <= 10000} {
    continue
  }
  $buffer setLocation [[$inst getBBox] xMax] [[$inst getBBox] yMin]
  $buffer setPlacementStatus PLACED
  if {[$inst getGroup] ne "NULL" && [$buffer getGroup] eq "NULL"} {
    [$inst getGroup] addInst $buffer
  }
  incr beside
}
puts "clock tree: $beside first buffers moved beside their clock gates"

# SRAM clocks
# The builder would give the SRAMs a macro tree of their own, clocked well
# before the registers, so their clock pins were left off the tree. Each gets
# a buffer of its own beside the pin, fed about one tree level ahead of the
# registers that drive its inputs: from the net into their clock gate, or some
# buffers up from their leaf (BD_SRAM_CLOCK_LEVELS). The SRAMs ask 50 ps of
# hold at every corner, which a clock at the registers' own leaf left to hold
# buffers (over 2,700 on the store's inputs at one global route). The pin
# takes 25 fF, hence the large buffer.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# the register behind an input pin, through buffers and inverters
proc driving_register {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match SDFH* $master]} {
      return $driver
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# BD_SRAM_CLOCK_LEVELS cells up the register's clock path, and on up past any
# clock gate, so that the SRAM's clock is never gated.
proc tree_tap {register clock_nets} {
  set net [[$register findITerm CLK] getNet]
  set levels $::env(BD_SRAM_CLOCK_LEVELS)
  while {$levels > 0 || ([dict exists $clock_nets [$net getName]] && ![lindex [dict get $clock_nets [$net getName]] 1])} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      error "the clock path of [$register getName] ends at [$net getName]"
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      error "the clock path of [$register getName] passes [$driver getName]"
    }
    incr levels -1
  }
  return $net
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
  set source ""
  foreach name {wd_in[0] addr_in[0] we_in ce_in} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set register [driving_register $iterm]
    if {$register ne ""} {
      set source [tree_tap $register $clock_nets]
      break
    }
  }
  if {$source eq ""} {
    error "no register found behind the inputs of [$inst getName]"
  }
  set buffer [odb::dbInst_create $block [$db findMaster BUFx16f_ASAP7_75t_R] "sram_clock_buffer_$index"]
  set net [odb::dbNet_create $block "sram_clock_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source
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
  puts [format "%s clock from %s, behind %s" [$inst getName] [$source getName] [$register getName]]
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
bd_net_layers M6-M7 [list [$port_net getName] [$trunk getName]]

# BD_TRUNK_DELAYS more repeaters in front of it delay the whole tree alike,
# which moves every arrival within the insertion window and leaves the skew.
# They stand beside it, and the legalization below spreads them.
for {set index 1} {$index <= $::env(BD_TRUNK_DELAYS)} {incr index} {
  set delay [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_R] core_clk_trunk_delay_$index]
  set feed [odb::dbNet_create $block core_clk_trunk_feed_$index]
  $feed setSigType CLOCK
  [$repeater findITerm A] disconnect
  [$delay findITerm A] connect $port_net
  [$delay findITerm Y] connect $feed
  [$repeater findITerm A] connect $feed
  $delay setLocation $inner_x0 $pin_y
  $delay setPlacementStatus PLACED
  $group addInst $delay
  set repeater $delay
}

global_connect
detailed_placement

# the builder's own evening out, on the mended tree
estimate_parasitics -placement
bd_even_clock_trees 40
detailed_placement
estimate_parasitics -placement

# lane clock pins
# A lane launches its results at its pin's arrival plus its own insertion
# delay, which its timing views give. At the slow corner the builder balances
# that sum against the top's registers, but at the fast corner the lane's tree,
# all cells, shrinks more than the top's wire-heavy one, so the far lanes
# launched their results before the channel registers that take them, and
# hold repair put about 2,000 buffers on those buses. Each lane pin is delayed
# by buffers while the hold slack of its results stays more than a buffer's
# delay under that of its loads, which the delay takes from. This is judged on
# global routes: the far channels' clock crosses a lane on M6 and M7, which
# placement estimates put 60 ps earlier.
proc worst_hold {args} {
  set paths [find_timing_paths -path_delay min -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    return 1000.0
  }
  get_property [lindex $paths 0] slack
}

proc lane_slack {inst} {
  set name [$inst getName]
  list [worst_hold -through [get_pins "$name/res_*"]] [worst_hold -to [get_pins "$name/ld_*"]]
}

# the platform's global-route settings, on the flow's layers
set_routing_layers -signal $::env(BD_SIGNAL_LAYERS) -clock $::env(BD_CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(BD_SIGNAL_LAYERS) 0.25
global_route
estimate_parasitics -global_routing
global_route -start_incremental

# rising edge at a pin in one scene, midway between early and late
proc scene_arrival {iterm scene} {
  set pin [sta::find_pin [$iterm getName]]
  if {$pin eq "NULL" || $pin eq ""} {
    error "no timing pin [$iterm getName]"
  }
  with_output_to_variable text [list report_arrival -scene $scene $pin]
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising core_clk arrival at [$iterm getName] in scene $scene"
  }
  expr {($early + $late) / 2.0}
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# register clock pins behind a clock net, through buffers and inverters
proc register_clocks {net} {
  set found {}
  set front [list $net]
  while {[llength $front] > 0} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    foreach iterm [net_loads $net] {
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(BUF|INV|CKINV)} [$master getName]]} {
        lappend front [[[$iterm getInst] findITerm Y] getNet]
      } elseif {[string match SDFH* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend found $iterm
      }
    }
  }
  return $found
}

# a buffer ahead of a load pin, beside the cell that it feeds
proc delay_ahead {block db iterm master name channels} {
  set buffer [odb::dbInst_create $block [$db findMaster $master] $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  set source [$iterm getNet]
  $iterm disconnect
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  set inst [$iterm getInst]
  $buffer setLocation [[$inst getBBox] xMin] [[$inst getBBox] yMin]
  $buffer setPlacementStatus PLACED
  lassign [box_center [$inst getBBox]] x y
  set channel [channel_of $channels $x $y]
  if {$channel ne ""} {
    [lindex $channel 6] addInst $buffer
  }
}

# a buffer behind a driver pin, beside its cell
proc delay_behind {block db iterm master name channels} {
  set buffer [odb::dbInst_create $block [$db findMaster $master] $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  set loads [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $loads
  set inst [$iterm getInst]
  $buffer setLocation [[$inst getBBox] xMax] [[$inst getBBox] yMin]
  $buffer setPlacementStatus PLACED
  lassign [box_center [$inst getBBox]] x y
  set channel [channel_of $channels $x $y]
  if {$channel ne ""} {
    [lindex $channel 6] addInst $buffer
  }
}

proc reroute {} {
  global_route -end_incremental
  estimate_parasitics -global_routing
  global_route -start_incremental
}

# SRAM clock lead
# BD_SRAM_CLOCK_LEAD, where set, is how far ahead of the earliest register
# behind its inputs an SRAM's clock pin must stand at the fast corner for
# their 50 ps hold. The tap above the store's word gate leaves the banks 7 to
# 41 ps ahead at FF and 38 to 76 ps at SS, since the buffer's long input
# wire slows less at SS than the registers' cells, so the banks were the
# tree's earliest sinks. Each SRAM clock gets small buffers in front of its
# own until its lead falls within 10 ps of the setting.
if {[info exists ::env(BD_SRAM_CLOCK_LEAD)]} {
  foreach inst [$block getInsts] {
    if {![string match sram_clock_buffer_* [$inst getName]]} {
      continue
    }
    set pin ""
    foreach iterm [net_loads [[$inst findITerm Y] getNet]] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set pin $iterm
      }
    }
    set macro [$pin getInst]
    set registers {}
    foreach iterm [$macro getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "clk"} {
        set register [driving_register $iterm]
        if {$register ne ""} {
          dict set registers [$register getName] [$register findITerm CLK]
        }
      }
    }
    set earliest [tcl::mathfunc::min {*}[lmap iterm [dict values $registers] {scene_arrival $iterm fast}]]
    set lead [expr {$earliest - [scene_arrival $pin fast]}]
    set count 0
    puts [format "%s: clock %.1f ps ahead of the earliest of %d input registers at FF" \
      [$macro getName] $lead [dict size $registers]]
    while {$lead > $::env(BD_SRAM_CLOCK_LEAD) + 10.0 && $count < 8} {
      delay_ahead $block $db [$inst findITerm A] BUFx2_ASAP7_75t_R "[$inst getName]_delay_$count" $channels
      incr count
      reroute
      set earliest [tcl::mathfunc::min {*}[lmap iterm [dict values $registers] {scene_arrival $iterm fast}]]
      set lead [expr {$earliest - [scene_arrival $pin fast]}]
    }
    puts [format "%s: %.1f ps ahead after %d delay buffers" [$macro getName] $lead $count]
  }
}

# clock gate balance
# BD_GATE_LATE and BD_GATE_EARLY, where set, bound how far after and before
# the ungated registers' mean at the slow corner a clock gate's registers may
# stand. The builder leaves the stage load gates in the far channels three
# buffers deep behind the gate and their registers the latest of the top
# (lane 3's at 646 ps against a mean of 612 ps at SS), while stage 0's result
# gate sits two deep and 41 ps early. A late gate is fed from the net above
# its buffer, and an early one gets buffers behind it. These estimates read
# the lane 0 channel's registers about 20 ps early and a delay buffer's delay
# about 20 ps short, hence the tighter bound on the late side.
if {[info exists ::env(BD_GATE_LATE)] && [info exists ::env(BD_GATE_EARLY)]} {
  set ungated {}
  dict for {name entry} $clock_nets {
    lassign $entry net free
    if {$free} {
      foreach iterm [net_loads $net] {
        if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
          lappend ungated [scene_arrival $iterm slow]
        }
      }
    }
  }
  set centre [mean $ungated]
  set gate_delays 0
  puts [format "clock gates: %d ungated registers at %.1f ps on average at SS" [llength $ungated] $centre]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]
        && [dict exists $clock_nets [[[$inst findITerm CLK] getNet] getName]]} {
      lappend gates $inst
    }
  }
  foreach inst $gates {
    set output [[$inst findITerm GCLK] getNet]
    set registers [register_clocks $output]
    if {[llength $registers] == 0} {
      continue
    }
    set offset [expr {[mean [lmap iterm $registers {scene_arrival $iterm slow}]] - $centre}]
    set before $offset
    set note "kept"
    if {$offset > $::env(BD_GATE_LATE)} {
      set clock [$inst findITerm CLK]
      set driver [net_driver [$clock getNet]]
      if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
        set above [[$driver findITerm A] getNet]
        set below [$clock getNet]
        $clock disconnect
        $clock connect $above
        # a buffer that fed this gate alone would be left driving nothing
        if {[llength [net_loads $below]] == 0} {
          odb::dbInst_destroy $driver
          odb::dbNet_destroy $below
        }
        reroute
        set offset [expr {[mean [lmap iterm $registers {scene_arrival $iterm slow}]] - $centre}]
        set note "fed from [$above getName]"
      }
    }
    set count 0
    while {$offset < -$::env(BD_GATE_EARLY) && $count < 3} {
      set gclk [$inst findITerm GCLK]
      delay_behind $block $db $gclk BUFx4_ASAP7_75t_R "clock_gate_delay_$gate_delays" $channels
      incr gate_delays
      incr count
      reroute
      set offset [expr {[mean [lmap iterm $registers {scene_arrival $iterm slow}]] - $centre}]
      set note "$count delay buffers behind it"
    }
    if {$note ne "kept" || abs($before) > $::env(BD_GATE_LATE) / 2.0} {
      puts [format "%s: registers %+.1f ps from the mean, %s, now %+.1f ps" [$inst getName] $before $note $offset]
    }
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "qr_lane"} {
    continue
  }
  set pin [$inst findITerm core_clk]
  lassign [box_center [$pin getBBox]] px py
  set lane_box [$inst getBBox]
  set count 0
  lassign [lane_slack $inst] results loads
  puts [format "%s hold slack before: results %.1f ps, loads %.1f ps" [$inst getName] $results $loads]
  # BD_LANE_DELAY_LANES, where set, names the only lanes that may be delayed
  set allowed [expr {![info exists ::env(BD_LANE_DELAY_LANES)] || [$inst getName] in $::env(BD_LANE_DELAY_LANES)}]
  while {$allowed && $results < $loads - 30.0 && $count < $::env(BD_LANE_DELAYS)} {
    set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_R] "[$inst getName]_clock_delay_$count"]
    set net [odb::dbNet_create $block "[$inst getName]_clock_$count"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$pin getNet]
    [$buffer findITerm Y] connect $net
    $pin disconnect
    $pin connect $net
    if {$px < ([$lane_box xMin] + [$lane_box xMax]) / 2} {
      set bx [expr {[$lane_box xMin] - 1000 - [[$buffer getMaster] getWidth]}]
    } else {
      set bx [expr {[$lane_box xMax] + 1000}]
    }
    $buffer setLocation $bx $py
    $buffer setPlacementStatus PLACED
    set channel [channel_of $channels $bx $py]
    if {$channel ne ""} {
      [lindex $channel 6] addInst $buffer
    }
    incr count
    global_route -end_incremental
    estimate_parasitics -global_routing
    global_route -start_incremental
    lassign [lane_slack $inst] results loads
  }
  puts [format "%s hold slack after %d delay buffers: results %.1f ps, loads %.1f ps" \
    [$inst getName] $count $results $loads]
}
global_route -end_incremental
detailed_placement
