# Scan chains of the top stitched by location, and the scan_en buffer tree

set block [ord::get_db_block]
set db [ord::get_db]
set core_chains 8

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# clock port behind a register, through buffers, inverters and clock gates
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  error "no clock port found behind [$inst getName]"
}

# scan flops by domain, each synchronizer pair as one unit
# A synchronizer's first stage must feed its second stage and nothing else, so
# the second stage always follows it in the chain and no chain ends on it.
set units [dict create core_clk {} ring_clk {}]
set seconds {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[regexp {^(.*\.)meta(\[[0-9]+\])?(\$.*)$} [$inst getName] -> path bit tail]} {
    set second [$block findInst "${path}q$bit$tail"]
    if {$second eq "NULL"} {
      error "synchronizer [$inst getName] has no second stage"
    }
    dict set seconds [$second getName] [$inst getName]
  }
}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [dict exists $seconds [$inst getName]]} {
    continue
  }
  set unit [list {*}[center $inst] $inst]
  if {[regexp {^(.*\.)meta(\[[0-9]+\])?(\$.*)$} [$inst getName] -> path bit tail]} {
    lappend unit [$block findInst "${path}q$bit$tail"]
  }
  set domain [clock_source $inst]
  if {![dict exists $units $domain]} {
    error "[$inst getName] is clocked from $domain"
  }
  dict lappend units $domain $unit
}

# net behind an input port, past its port buffer if it has one
proc inside_net {bterm} {
  set net [$bterm getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

proc flop_count {units} {
  set count 0
  foreach unit $units {
    incr count [expr {[llength $unit] - 2}]
  }
  return $count
}

proc thread {block units previous} {
  foreach unit $units {
    foreach inst [lrange $unit 2 end] {
      [$inst findITerm SI] connect $previous
      set previous [output_net $block $inst QN]
    }
  }
  return $previous
}

# An output port takes the segment's last QN, past its port buffer if it has one.
proc close_at_port {port last} {
  set sink $port
  foreach iterm [[$port getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set sink [[$iterm getInst] findITerm A]
    }
  }
  $sink disconnect
  $sink connect $last
}

# clock gate behind a register: the first gate on the way to the clock port,
# or "" for the ungated tree
proc clock_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [$driver getName]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Units of one gate, in columns of 10 um, up one column and down the next.
proc serpentine {units} {
  set columns [dict create]
  foreach unit $units {
    dict lappend columns [expr {[lindex $unit 0] / 10000}] $unit
  }
  set ordered {}
  set up 1
  foreach column [lsort -integer [dict keys $columns]] {
    set sorted [lsort -integer -index 1 [dict get $columns $column]]
    if {!$up} {
      set sorted [lreverse $sorted]
    }
    lappend ordered {*}$sorted
    set up [expr {!$up}]
  }
  return $ordered
}

# Units grouped by clock gate, groups in the order given by their centres,
# each group's units consecutive.
proc by_gate {units axis decreasing} {
  set groups [dict create]
  foreach unit $units {
    dict lappend groups [clock_gate [lindex $unit 2]] $unit
  }
  set keyed {}
  dict for {gate members} $groups {
    set sum 0
    foreach unit $members {
      incr sum [lindex $unit $axis]
    }
    lappend keyed [list [expr {$sum / [llength $members]}] $gate $members]
  }
  set order [expr {$decreasing ? "-decreasing" : "-increasing"}]
  set ordered {}
  foreach entry [lsort -integer $order -index 0 $keyed] {
    lappend ordered {*}[serpentine [lindex $entry 2]]
  }
  return [list $ordered [dict size $groups]]
}

# core chains
# The top's segment of chain k sits behind lane 3 in the RTL, so it starts on
# lane 3's scan_out[k] and ends on the port scan_out[k]. No lane input is
# rethreaded, so the lanes' pins keep the synthesized netlist's nets. Flops
# under one clock gate follow each other, so that shift paths cross between
# differently gated branches only where a group ends: the lane 3 channel's
# groups north to south, the centre's east to west, then the lane 0
# channel's south to north. That sequence is cut into eight chains of equal
# count.
set lanes [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "qr_lane" ? [$inst getName] : [continue]}
}]]
set lane1 [$block findInst [lindex $lanes 1]]
set lane2 [$block findInst [lindex $lanes 2]]
set lane3 [$block findInst [lindex $lanes 3]]
set lane1_east [[$lane1 getBBox] xMax]
set lane2_west [[$lane2 getBBox] xMin]

set west {}
set centre {}
set east {}
foreach unit [dict get $units core_clk] {
  set x [lindex $unit 0]
  if {$x < $lane1_east} {
    lappend west $unit
  } elseif {$x > $lane2_west} {
    lappend east $unit
  } else {
    lappend centre $unit
  }
}
lassign [by_gate $east 1 1] east_order east_groups
lassign [by_gate $centre 0 1] centre_order centre_groups
lassign [by_gate $west 1 0] west_order west_groups
set core [concat $east_order $centre_order $west_order]
puts [format "scan order: %d gate groups (%d lane 0 channel, %d centre, %d lane 3 channel)" \
  [expr {$west_groups + $centre_groups + $east_groups}] $west_groups $centre_groups $east_groups]

set total [flop_count $core]
set start 0
set done 0
for {set k 0} {$k < $core_chains} {incr k} {
  set goal [expr {($k + 1) * $total / $core_chains}]
  set chain {}
  while {$done < $goal && $start < [llength $core]} {
    set unit [lindex $core $start]
    lappend chain $unit
    incr done [expr {[llength $unit] - 2}]
    incr start
  }
  set hops 0
  set previous_gate ""
  foreach unit $chain {
    set gate [clock_gate [lindex $unit 2]]
    if {$unit ne [lindex $chain 0] && $gate ne $previous_gate} {
      incr hops
    }
    set previous_gate $gate
  }

  set first [[$lane3 findITerm "scan_out\[$k\]"] getNet]
  set last [thread $block $chain $first]
  close_at_port [$block findBTerm "scan_out\[$k\]"] $last
  puts [format "scan chain %d: %d top flops, %d changes of clock gate" $k [flop_count $chain] $hops]
}

# ring chain
# Chain 8 holds the ring domain alone, by clock gate from west to east.
set ring [lindex [by_gate [dict get $units ring_clk] 0 0] 0]
set last [thread $block $ring [inside_net [$block findBTerm "scan_in\[8\]"]]]
close_at_port [$block findBTerm "scan_out\[8\]"] $last
puts "scan chain 8: [flop_count $ring] ring flops"

# scan_en tree
# Every scan flop, clock gate and lane listens to scan_en. Loads are split by
# location into groups of at most 24, each behind a BUFx4 at its centre, and
# those buffers into groups of at most 12 behind a BUFx8.
proc split_by_place {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide >= $tall ? 0 : 1}] $items]
  set half [expr {[llength $sorted] / 2}]
  concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $limit] \
         [split_by_place [lrange $sorted $half end] $limit]
}

proc buffer_groups {block master groups prefix} {
  set drivers {}
  set index 0
  foreach group $groups {
    set x 0
    set y 0
    foreach item $group {
      incr x [lindex $item 0]
      incr y [lindex $item 1]
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    set buffer [odb::dbInst_create $block $master "${prefix}_$index"]
    # A net may not share its name with a cell, or the netlist cannot be read back.
    set net [odb::dbNet_create $block "${prefix}_${index}_y"]
    [$buffer findITerm Y] connect $net
    foreach item $group {
      set iterm [lindex $item 2]
      $iterm disconnect
      $iterm connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend drivers [list $x $y [$buffer findITerm A]]
    incr index
  }
  return $drivers
}

# Loads are gathered through any buffers that placement has already put on
# the net, and those buffers go. Logic that reads scan_en, inverters included,
# counts as a load.
set root [inside_net [$block findBTerm scan_en]]
set loads {}
set front [lmap iterm [$root getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
while {[llength $front] > 0} {
  set iterm [lindex $front 0]
  set front [lrange $front 1 end]
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[string match BUF* $master]} {
    set out [[$inst findITerm Y] getNet]
    foreach next [$out getITerms] {
      if {[$next isInputSignal]} {
        lappend front $next
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
  } elseif {[[$inst getMaster] isBlock]} {
    # A lane pin's place is the pin itself, on the lane's port edge.
    set box [$iterm getBBox]
    lappend loads [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
  } else {
    lappend loads [list {*}[center $inst] $iterm]
  }
}
set leaves [buffer_groups $block [$db findMaster BUFx4_ASAP7_75t_L] [split_by_place $loads 24] scan_en_leaf]
set trunks [buffer_groups $block [$db findMaster BUFx8_ASAP7_75t_L] [split_by_place $leaves 12] scan_en_trunk]
foreach trunk $trunks {
  [lindex $trunk 2] connect $root
}
puts "scan_en tree: [llength $loads] loads, [llength $leaves] leaf and [llength $trunks] trunk buffers"
