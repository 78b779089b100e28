# Structure 2 of the top clock record: a trunk of our own along the pin row
#
# Kept for the record, not used by the flow. It was sourced at the end of
# flow/bd_eval/clock_prep.tcl in place of the trunk part there, with the trunk
# repeater of flow/bd_eval/clock_fix.tcl left out, and run with
#   BD_ROOT_Y=20 BD_TRUNK_MASTER=BUFx24_ASAP7_75t_R BD_TRUNK_LAYERS=M6-M7
#   BD_TRUNK_NDR="M6 0.16 M7 0.16" (or empty) BD_CLK_NETS=0 (or 1)
# Instances and the nets they drive take different names: SPEF shares one
# name map between them.

source $::env(BD_TOOL_HOOKS)
set block [ord::get_db_block]
proc bc {box} { list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] }
proc join_channel {inst} {
  lassign [bc [$inst getBBox]] x y
  foreach group [[ord::get_db_block] getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} continue
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] - 2000 && $x <= [$box xMax] + 2000 && $y >= [$box yMin] && $y <= [$box yMax]} {
        $group addInst $inst
        return 1
      }
    }
  }
  return 0
}
proc new_buffer {name master x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  join_channel $inst
  return $inst
}
proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}
proc drive {inst net} { [$inst findITerm Y] connect $net }
proc feed {inst net} { [$inst findITerm A] connect $net }

set port_net [[$block findBTerm core_clk] getNet]
lassign [bc [[$block findBTerm core_clk] getBBox]] pin_x pin_y
set lanes {}
set centre_loads {}
foreach iterm [$port_net getITerms] {
  if {![$iterm isInputSignal]} continue
  if {[[[$iterm getInst] getMaster] getName] eq "qr_lane"} {
    lappend lanes [list [[[$iterm getInst] getBBox] xMin] $iterm]
  } else {
    lappend centre_loads $iterm
  }
}
set lanes [lmap pair [lsort -integer -index 0 $lanes] {lindex $pair 1}]
foreach it [$port_net getITerms] { if {[$it isInputSignal]} { $it disconnect } }
set boxes [lmap it $lanes {[$it getInst] getBBox}]
lassign $boxes b0 b1 b2 b3
set cx [expr {([$b1 xMax] + [$b2 xMin]) / 2}]
set root_y [expr {int($::env(BD_ROOT_Y) * 1000)}]
set trunk_master $::env(BD_TRUNK_MASTER)

# trunk, west to east along the pin's row: channel 0-1, the centre's west
# edge, the centre, its east edge, channel 2-3
set stops [list \
  t0 [expr {[$b0 xMax] + 540}] $pin_y \
  t1 [expr {[$b1 xMax] + 540}] $pin_y \
  root $cx $root_y \
  t2 [expr {[$b2 xMin] - 3000}] $pin_y \
  t3 [expr {[$b3 xMin] - 3000}] $pin_y]
set net $port_net
set taps [dict create]
foreach {name x y} $stops {
  set inst [new_buffer core_clk_${name}_buffer $trunk_master $x $y]
  feed $inst $net
  set net [new_net core_clk_$name]
  drive $inst $net
  dict set taps $name $net
}
# lane drivers beside each pin, fed from the trunk stop beside it
foreach it $lanes stop {t0 t1 t2 t3} {
  set lane [$it getInst]
  lassign [bc [$it getBBox]] px py
  set box [$lane getBBox]
  set bx [expr {$px - [$box xMin] < [$box xMax] - $px ? [$box xMin] - 1500 : [$box xMax] + 300}]
  set drv [new_buffer "[$lane getName]_clock_driver" BUFx12f_ASAP7_75t_R $bx $py]
  feed $drv [dict get $taps $stop]
  set n [new_net "[$lane getName]_clock"]
  drive $drv $n
  $it connect $n
}
# branch heads: the channels' sinks from the trunk stop beside them, the
# centre's from the root
set heads [dict create west [list t0 [expr {[$b0 xMax] + 2000}] $pin_y] \
  centre [list root [expr {$cx + 3000}] $root_y] east [list t3 [expr {[$b3 xMin] - 2000}] $pin_y]]
set branch_nets [dict create]
dict for {side spec} $heads {
  lassign $spec stop x y
  set head [new_buffer core_clk_${side}_buffer BUFx16f_ASAP7_75t_R $x $y]
  feed $head [dict get $taps $stop]
  set n [new_net core_clk_$side]
  drive $head $n
  dict set branch_nets $side $n
}
foreach it $centre_loads {
  lassign [bc [[$it getInst] getBBox]] x y
  if {$x < [$b1 xMin]} {
    $it connect [dict get $branch_nets west]
  } elseif {$x > [$b2 xMax]} {
    $it connect [dict get $branch_nets east]
  } else {
    $it connect [dict get $branch_nets centre]
  }
}
foreach side {west centre east} {
  puts "clock plan: $side branch [llength [[dict get $branch_nets $side] getITerms]] pins"
}
bd_net_layers $::env(BD_TRUNK_LAYERS) [concat [$port_net getName] [lmap n [dict values $taps] {$n getName}]]

# the builder's nets: each branch, every gated branch and ring_clk
set build [list core_clk_west core_clk_centre core_clk_east [[[$block findBTerm ring_clk] getNet] getName]]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend build [[[$inst findITerm GCLK] getNet] getName]
  }
}
if {$::env(BD_TRUNK_NDR) ne ""} {
  create_ndr -name clock_trunk -width $::env(BD_TRUNK_NDR) -spacing {M6 0.064}
  foreach n [concat [$port_net getName] [lmap n [dict values $taps] {$n getName}]] {
    assign_ndr -ndr clock_trunk -net $n
  }
}
if {$::env(BD_CLK_NETS)} {
  set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {$build}"
} else {
  foreach name [dict keys $taps] {
    set_dont_touch [get_cells core_clk_${name}_buffer]
    set_dont_touch [get_nets core_clk_$name]
  }
}
