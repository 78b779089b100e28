# Scan chains stitched by location, and the scan_en buffer tree

set block [ord::get_db_block]
set db [ord::get_db]
set chains 8
set dbu [[$db getTech] getDbUnitsPerMicron]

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

# scan flops, each synchronizer pair as one unit
# A synchronizer's first stage must feed its second stage and nothing else, so
# the second stage always follows it in the chain and no chain ends on it. A
# first stage is a flop whose D comes from an asynchronous input through
# buffers and inverters alone; its second stage is the one flop that its
# output reaches through logic.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc from_async_input {net inputs} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in $inputs} {
        return 1
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc next_flops {net} {
  set flops {}
  set seen {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        if {[[$iterm getMTerm] getName] ne "SI" && $inst ni $flops} {
          lappend flops $inst
        }
      } elseif {$inst ni $seen} {
        lappend seen $inst
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [$out getNet]
          }
        }
      }
    }
  }
  return $flops
}

set flops {}
set seconds {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lappend flops $inst
  if {[from_async_input [[$inst findITerm D] getNet] $::env(LANE_ASYNC_INPUTS)]} {
    set second [next_flops [[$inst findITerm QN] getNet]]
    if {[llength $second] != 1} {
      error "synchronizer [$inst getName] feeds [llength $second] flops, not one"
    }
    dict set seconds [$inst getName] [lindex $second 0]
    puts "synchronizer [$inst getName] -> [[lindex $second 0] getName]"
  }
}
if {[dict size $seconds] == 0} {
  error "no synchronizer found behind $::env(LANE_ASYNC_INPUTS)"
}
set followers [lmap second [dict values $seconds] {$second getName}]
set units {}
foreach inst $flops {
  set name [$inst getName]
  if {$name in $followers} continue
  if {[dict exists $seconds $name]} {
    lappend units [list {*}[center $inst] $inst [dict get $seconds $name]]
  } else {
    lappend units [list {*}[center $inst] $inst]
  }
}
set total 0
foreach unit $units {
  incr total [expr {[llength $unit] - 2}]
}

# Chains take horizontal bands of equal flop count, north to south. Each runs
# east along the upper half of its band and back west along the lower half,
# so it starts and ends near the port edge.
set units [lsort -integer -decreasing -index 1 $units]
set start 0
set done 0
for {set k 0} {$k < $chains} {incr k} {
  set goal [expr {($k + 1) * $total / $chains}]
  set band {}
  while {$done < $goal && $start < [llength $units]} {
    set unit [lindex $units $start]
    lappend band $unit
    incr done [expr {[llength $unit] - 2}]
    incr start
  }
  set half [expr {[llength $band] / 2}]
  set upper [lsort -integer -increasing -index 0 [lrange $band 0 [expr {$half - 1}]]]
  set lower [lsort -integer -decreasing -index 0 [lrange $band $half end]]

  set previous [[$block findBTerm "scan_in\[$k\]"] getNet]
  set length 0
  foreach unit [concat $upper $lower] {
    foreach inst [lrange $unit 2 end] {
      [$inst findITerm SI] connect $previous
      set previous [output_net $block $inst QN]
      incr length
    }
  }

  # The scan output is tied low in the RTL. Its port buffer, or a new one at
  # the pin, now takes the chain's last QN, and the tie cell goes.
  set port [$block findBTerm "scan_out\[$k\]"]
  set constant [$port getNet]
  set sink ""
  foreach iterm [$constant getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set sink $iterm
    }
  }
  if {$sink eq ""} {
    # A net may not share its name with a cell, or the netlist cannot be read back.
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$k"]
    set net [odb::dbNet_create $block "scan_out_buffer_${k}_y"]
    $port disconnect
    $port connect $net
    # Synthesis may share the port's tie net with other constant inputs, and
    # that net keeps the port's name, which a netlist would read as the port.
    $constant rename "scan_out_constant_$k"
    [$buffer findITerm Y] connect $net
    set pin [$port getBBox]
    $buffer setLocation [expr {[$pin xMax] + $dbu}] [$pin yMin]
    $buffer setPlacementStatus PLACED
    set sink [$buffer findITerm A]
  } else {
    set constant [$sink getNet]
    $sink disconnect
  }
  $sink connect $previous
  if {[llength [$constant getITerms]] == 1 && [llength [$constant getBTerms]] == 0} {
    set tie [[lindex [$constant getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $constant
  } elseif {[llength [$constant getITerms]] == 0 && [llength [$constant getBTerms]] == 0} {
    odb::dbNet_destroy $constant
  }
  puts "scan chain $k: $length flops"
}

# scan_en tree
# Every scan flop and clock gate listens to scan_en. Loads are split by
# location into groups of at most 24, each behind a BUFx4 at its centre, and
# those leaves into groups of at most 12 behind a BUFx8.
proc split_by_place {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= \
                  ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set sorted [lsort -integer -index $axis $items]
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
    set net [odb::dbNet_create $block "${prefix}_${index}_y"]
    [$buffer findITerm Y] connect $net
    foreach item $group {
      [lindex $item 2] connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend drivers [list $x $y [$buffer findITerm A]]
    incr index
  }
  return $drivers
}

# Loads are gathered through any buffers and inverters that placement has
# already put on the net, and those cells go. Loads behind an odd number of
# inverters get inverting leaves. The port buffer, if any, stays as the root.
set root [[$block findBTerm scan_en] getNet]
set port_loads [$root getITerms]
if {[llength $port_loads] == 1 && [string match BUF* [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
  set root [[[[lindex $port_loads 0] getInst] findITerm Y] getNet]
}
set loads {0 {} 1 {}}
set stale {}
set pending [list [list $root 0]]
while {[llength $pending]} {
  lassign [lindex $pending 0] net parity
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      lappend pending [list [[$inst findITerm Y] getNet] $parity]
      lappend stale $inst
    } elseif {[string match INV* $master]} {
      lappend pending [list [[$inst findITerm Y] getNet] [expr {1 - $parity}]]
      lappend stale $inst
    } else {
      dict lappend loads $parity [list {*}[center $inst] $iterm]
    }
  }
}
foreach inst $stale {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  if {$net ne $root} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
    }
    odb::dbNet_destroy $net
  }
}

set leaves {}
foreach {parity master} {0 BUFx4_ASAP7_75t_R 1 INVx4_ASAP7_75t_R} {
  set group [dict get $loads $parity]
  if {[llength $group] == 0} continue
  foreach load $group {
    [lindex $load 2] disconnect
  }
  lappend leaves {*}[buffer_groups $block [$db findMaster $master] [split_by_place $group 24] scan_en_leaf$parity]
}
set branches [buffer_groups $block [$db findMaster BUFx8_ASAP7_75t_R] [split_by_place $leaves 12] scan_en_branch]
foreach branch $branches {
  [lindex $branch 2] connect $root
}
puts "scan_en tree: [llength [dict get $loads 0]] loads, [llength [dict get $loads 1]] inverted, [llength $leaves] leaf and [llength $branches] branch buffers"

global_connect
