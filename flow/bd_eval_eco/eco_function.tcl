# Functional ECO on the routed top of release 1.2: the repeated code in the result beats

# The frame's beat value gains one override. Where the beat is a user beat of a
# lane's group (source and beat below 4) and that user's repeated flag is set
# in the lane's head slot, the beat carries 24'hFFFFFD instead. The added cells
# select the flag from the 16 head-slot registers by source and beat, and gate
# each of the 24 value bits at the one node that feeds both the skid entry and
# the output register. Every cell of the start stays where it is.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START) 5_route.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set prefix eco_repeat

proc slacks {rules spef} {
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $::env(BD_SDC)
  list [worst_slack -max] [worst_slack -min]
}

lassign [slacks $rules $::env(RESULTS_DIR)/5_5_eco_start.spef] setup hold
puts [format "eco function: start, worst setup %.1f ps, worst hold %.1f ps" $setup $hold]

# registers by their RTL names
set registers [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(.*)\$_[A-Z_]+_$} [$inst getName] -> name]} {
    dict set registers $name $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    error "eco function: no register $name"
  }
  dict get $::registers $name
}

proc pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    error "eco function: [$inst getName] has no pin $name"
  }
  return $iterm
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "eco function: net [$net getName] has no driving cell"
}

proc stage_kind {inst} {
  set master [[$inst getMaster] getName]
  if {[string match BUF* $master]} {
    return buffer
  }
  if {[string match INV* $master]} {
    return inverter
  }
  return logic
}

# Back through buffers and inverters to the first logic gate: its output net and
# the number of inversions on the way.
proc logic_source {net} {
  set inversions 0
  while 1 {
    set inst [[driver $net] getInst]
    set kind [stage_kind $inst]
    if {$kind eq "logic" || [[$inst getMaster] getType] ne "CORE"} {
      return [list $net $inversions]
    }
    if {$kind eq "inverter"} {
      incr inversions
    }
    set net [[pin $inst A] getNet]
  }
}

# Forward through buffers and inverters to the end of a chain
proc chain_end {iterm} {
  while {[stage_kind [$iterm getInst]] ne "logic"} {
    set inst [$iterm getInst]
    set output [pin $inst Y]
    set loads {}
    foreach load [[$output getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend loads $load
      }
    }
    if {[llength $loads] != 1} {
      return ""
    }
    set iterm [lindex $loads 0]
  }
  return $iterm
}

# the flops' outputs are inverted: QN carries the complement of the RTL value
proc inverted_output {name} {
  [pin [register $name] QN] getNet
}

set cells {}
proc add_cell {role master_name inputs output} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco function: no cell $master_name"
  }
  set inst [odb::dbInst_create $::block $master "${::prefix}_$role"]
  foreach {pin_name net} $inputs {
    [pin $inst $pin_name] connect $net
  }
  if {$output eq ""} {
    set output [odb::dbNet_create $::block "${::prefix}_${role}_net"]
  }
  [pin $inst Y] connect $output
  lappend ::cells $inst
  return $output
}

# the value node of each bit
# Both the skid entry's D pin and the output register's input gate hang on one
# node, found back from each of them, so the override reaches both.
set bits {}
for {set bit 0} {$bit < 24} {incr bit} {
  set skid [register "u_rate.u_frame.skid_data\\\[$bit\\\]"]
  set output [register "u_rate.u_frame.rate_data\\\[$bit\\\]"]
  lassign [logic_source [[pin $skid D] getNet]] node inversions
  lassign [logic_source [[pin $output D] getNet]] output_node -
  set gate [[driver $output_node] getInst]
  set found 0
  foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lassign [logic_source [$iterm getNet]] source_node source_inversions
      if {$source_node eq $node} {
        incr found
      }
    }
  }
  if {$found != 1} {
    error "eco function: bit $bit, node [$node getName] reaches the output register's gate [$gate getName] $found times"
  }
  foreach iterm [$node getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set end [chain_end $iterm]
    if {$end eq "" || ([$end getInst] ne $skid && [$end getInst] ne $gate)} {
      error "eco function: bit $bit, node [$node getName] also feeds [[$iterm getInst] getName]"
    }
  }
  lappend bits [list $bit $node [expr {$inversions % 2}]]
  puts "eco function: bit $bit at [$node getName], [expr {$inversions % 2 ? "inverted" : "true"}]"
}

# The edits go into an incremental routing session. Fillers leave first so
# that the new cells find room.
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    lassign [$inst getLocation] x y
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
  }
}
remove_fillers
global_route -start_incremental

# source and beat, decoded to one-hot selects
set source_n0 [inverted_output {u_rate.u_frame.source\[0\]}]
set source_n1 [inverted_output {u_rate.u_frame.source\[1\]}]
set source_n2 [inverted_output {u_rate.u_frame.source\[2\]}]
set beat_n0 [inverted_output {u_rate.u_frame.beat\[0\]}]
set beat_n1 [inverted_output {u_rate.u_frame.beat\[1\]}]
set beat_n2 [inverted_output {u_rate.u_frame.beat\[2\]}]

set source0 [add_cell source0 INVx1_ASAP7_75t_R [list A $source_n0] ""]
set source1 [add_cell source1 INVx1_ASAP7_75t_R [list A $source_n1] ""]
set beat0 [add_cell beat0 INVx1_ASAP7_75t_R [list A $beat_n0] ""]
set beat1 [add_cell beat1 INVx1_ASAP7_75t_R [list A $beat_n1] ""]

set lane_select [list \
  [add_cell lane0 AND2x2_ASAP7_75t_R [list A $source_n1 B $source_n0] ""] \
  [add_cell lane1 AND2x2_ASAP7_75t_R [list A $source_n1 B $source0] ""] \
  [add_cell lane2 AND2x2_ASAP7_75t_R [list A $source1 B $source_n0] ""] \
  [add_cell lane3 AND2x2_ASAP7_75t_R [list A $source1 B $source0] ""]]
set user_select [list \
  [add_cell user0 AND2x2_ASAP7_75t_R [list A $beat_n1 B $beat_n0] ""] \
  [add_cell user1 AND2x2_ASAP7_75t_R [list A $beat_n1 B $beat0] ""] \
  [add_cell user2 AND2x2_ASAP7_75t_R [list A $beat1 B $beat_n0] ""] \
  [add_cell user3 AND2x2_ASAP7_75t_R [list A $beat1 B $beat0] ""]]

# the selected lane's flag of each user, inverted as the registers give it
set user_flags {}
for {set user 0} {$user < 4} {incr user} {
  set flags {}
  for {set lane 0} {$lane < 4} {incr lane} {
    lappend flags [inverted_output "u_rate.g_lane\\\[$lane\\\].lane_head_dup\\\[$user\\\]"]
  }
  set first [add_cell user${user}_lanes012 AO222x2_ASAP7_75t_R [list \
    A1 [lindex $lane_select 0] A2 [lindex $flags 0] \
    B1 [lindex $lane_select 1] B2 [lindex $flags 1] \
    C1 [lindex $lane_select 2] C2 [lindex $flags 2]] ""]
  lappend user_flags [add_cell user${user}_flag AO21x1_ASAP7_75t_R [list \
    A1 [lindex $lane_select 3] A2 [lindex $flags 3] B $first] ""]
}

# the beat's flag, and the override for source and beat below 4
set first [add_cell users012 AO222x2_ASAP7_75t_R [list \
  A1 [lindex $user_select 0] A2 [lindex $user_flags 0] \
  B1 [lindex $user_select 1] B2 [lindex $user_flags 1] \
  C1 [lindex $user_select 2] C2 [lindex $user_flags 2]] ""]
set flag_n [add_cell flag_n AO21x1_ASAP7_75t_R [list \
  A1 [lindex $user_select 3] A2 [lindex $user_flags 3] B $first] ""]
set flag [add_cell flag INVx1_ASAP7_75t_R [list A $flag_n] ""]
set repeated [add_cell repeated AND3x1_ASAP7_75t_R [list A $source_n2 B $beat_n2 C $flag] ""]

# The value bits that are cleared take the override's complement from three
# copies, each with eight loads at most.
set repeated_n {}
foreach copy {a b c} {
  lappend repeated_n [add_cell repeated_n_$copy NAND3x1_ASAP7_75t_R [list A $source_n2 B $beat_n2 C $flag] ""]
}

# The code is 1 in every bit but bit 1. A true node takes OR with the override
# where the code is 1 and AND with its complement where it is 0; an inverted
# node the other way round.
set index 0
foreach entry $bits {
  lassign $entry bit node inverted
  set code [expr {$bit != 1}]
  set patched [odb::dbNet_create $block "${prefix}_value${bit}_net"]
  foreach iterm [$node getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $patched
    }
  }
  if {$code != $inverted} {
    add_cell value$bit OR2x2_ASAP7_75t_R [list A $node B $repeated] $patched
  } else {
    set complement [lindex $repeated_n [expr {$index / 8}]]
    incr index
    add_cell value$bit AND2x2_ASAP7_75t_R [list A $node B $complement] $patched
  }
}
puts "eco function: [llength $cells] cells added"

# placement beside the logic each cell joins
# A cell goes to the centre of the start cells on its nets; one that joins only
# new cells goes to the centre of those, once they are placed.
proc neighbours {inst new_only} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} {
        continue
      }
      set is_new [string match "${::prefix}_*" [$other_inst getName]]
      if {$is_new == $new_only && [$other_inst isPlaced]} {
        lassign [$other_inst getLocation] x y
        lappend points [list $x $y]
      }
    }
  }
  return $points
}

proc centre {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    lassign $point x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $points]
  list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
}

set waiting {}
foreach inst $cells {
  set points [neighbours $inst 0]
  if {[llength $points] == 0} {
    lappend waiting $inst
    continue
  }
  $inst setLocation {*}[centre $points]
  $inst setPlacementStatus PLACED
}
foreach inst $waiting {
  $inst setLocation {*}[centre [neighbours $inst 1]]
  $inst setPlacementStatus PLACED
}

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match "${prefix}_*" [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $cells {
  lassign [$inst getLocation] x y
  puts [format "eco function: %s %s at %.3f %.3f um" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# nets to route again: those of the new cells
set touched {}
foreach inst $cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $touched} {
      lappend touched $net
    }
  }
}
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco function: [llength $touched] nets routed again"
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(REPORTS_DIR)/5_5_eco_function_drc.rpt -verbose 0

# the start's fillers where no new cell stands, and new ones in the gaps
set kept 0
foreach filler $fillers {
  lassign $filler name master_name x y orient
  set master [$db findMaster $master_name]
  set left $x
  set right [expr {$x + [$master getWidth]}]
  set top [expr {$y + [$master getHeight]}]
  set free 1
  foreach inst $cells {
    set box [$inst getBBox]
    if {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $y} {
      set free 0
      break
    }
  }
  if {$free} {
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr kept
  }
}
puts "eco function: [llength $fillers] fillers in the start, $kept kept"
filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
global_connect

lassign [slacks $rules $::env(RESULTS_DIR)/5_5_eco_function.spef] setup hold
puts [format "eco function: after, worst setup %.1f ps, worst hold %.1f ps" $setup $hold]
report_checks -through [get_pins ${prefix}_*/Y] -path_delay max -format end -group_path_count 5
report_checks -through [get_pins ${prefix}_*/Y] -path_delay min -format end -group_path_count 5
write_db $::env(RESULTS_DIR)/5_route.odb
puts "eco function: done"
