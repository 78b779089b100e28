# Metal-only ECO on the routed 1.1 GHz top: the rate floor, made of placed spare gates

# The lane rate registers take 0 when engine_dup is set. The spares build
# kill = engine_dup | (engine_value[23:14] == 0), which takes engine_dup's
# place wherever it reaches a rate register, so that all 24 bits are masked
# by it. No cell is added, moved or resized.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(FLOOR_START) 5_route.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

proc slacks {rules spef} {
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $::env(BD_SDC)
  list [worst_slack -max] [worst_slack -min]
}

# registers by their RTL names
set registers [dict create]
set rate_registers [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(.*)\$_[A-Z_]+_$} [$inst getName] -> name]} {
    dict set registers $name $inst
    if {[string match {u_rate.g_lane\\\[?\\\].lane_rates\\\[*} $name]} {
      dict set rate_registers [$inst getName] $inst
    }
  }
}
if {[dict size $rate_registers] != 384} {
  error "eco floor: [dict size $rate_registers] lane rate registers, 384 expected"
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    error "eco floor: no register $name"
  }
  dict get $::registers $name
}

proc pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    error "eco floor: [$inst getName] has no pin $name"
  }
  return $iterm
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "eco floor: [$inst getName] has no output"
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "eco floor: net [$net getName] has no driving cell"
}

proc is_repeater {inst} {
  set master [$inst getMaster]
  expr {[$master getType] eq "CORE" && ![$master isSequential] && [regexp {^(BUF|HB|INV)} [$master getName]]}
}

proc is_inverter {inst} {
  string match INV* [[$inst getMaster] getName]
}

proc is_endpoint {inst} {
  set master [$inst getMaster]
  expr {[$master isSequential] || [$master getType] ne "CORE"}
}

# 1 if every path from the net ends at a lane rate register's D pin
set rate_only [dict create]
proc reaches_only_rates {net} {
  set name [$net getName]
  if {[dict exists $::rate_only $name]} {
    return [dict get $::rate_only $name]
  }
  dict set ::rate_only $name 0
  set only [expr {[llength [$net getBTerms]] == 0}]
  foreach iterm [$net getITerms] {
    if {!$only} {
      break
    }
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_endpoint $inst]} {
      set only [expr {[dict exists $::rate_registers [$inst getName]] && [[$iterm getMTerm] getName] eq "D"}]
      continue
    }
    set output [[output_pin $inst] getNet]
    if {$output ne "NULL"} {
      set only [reaches_only_rates $output]
    }
  }
  dict set ::rate_only $name $only
  return $only
}

# the engine_dup node
# The repeater tree behind engine_dup's QN: each net with its polarity (1 where
# it carries !engine_dup), its depth, its driving repeater and its loads that
# are not repeaters.
set dup_register [register u_rate.engine_dup]
set root [[pin $dup_register QN] getNet]
set tree [dict create]
set queue [list [list $root 1 0 NULL]]
while {[llength $queue]} {
  set queue [lassign $queue entry]
  lassign $entry net polarity depth driver
  set logic {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      set output [[output_pin $inst] getNet]
      if {$output ne "NULL"} {
        lappend queue [list $output [expr {$polarity ^ [is_inverter $inst]}] [expr {$depth + 1}] $inst]
      }
      continue
    }
    if {[is_endpoint $inst]} {
      set to_rates [expr {[dict exists $rate_registers [$inst getName]] && [[$iterm getMTerm] getName] eq "D"}]
    } else {
      set output [[output_pin $inst] getNet]
      set to_rates [expr {$output ne "NULL" && [reaches_only_rates $output]}]
    }
    lappend logic [list $iterm $to_rates]
  }
  dict set tree [$net getName] [dict create net $net polarity $polarity depth $depth driver $driver logic $logic]
}

set children [dict create]
dict for {name entry} $tree {
  set driver [dict get $entry driver]
  if {$driver ne "NULL"} {
    dict lappend children [[[pin $driver A] getNet] getName] $name
  }
}

proc behind {name} {
  set names [list $name]
  if {[dict exists $::children $name]} {
    foreach child [dict get $::children $name] {
      lappend names {*}[behind $child]
    }
  }
  return $names
}

# Where kill takes engine_dup's place, with the fewest pins moved. Below a net,
# either each load that reaches the rate registers moves to kill (of the net's
# polarity) and the repeaters below are planned alike, or the net's own
# repeater takes kill at its input and every load behind it that reaches
# anything else moves up to that input, which must carry its polarity. Each
# move is a pin with kill's polarity, or a pin with the net it moves to.
proc plan_node {name} {
  set entry [dict get $::tree $name]
  set cost 0
  set moves {}
  set cuts {}
  foreach load [dict get $entry logic] {
    lassign $load iterm to_rates
    if {$to_rates} {
      incr cost
      lappend moves [list $iterm kill [dict get $entry polarity]]
    }
  }
  if {[dict exists $::children $name]} {
    foreach child [dict get $::children $name] {
      lassign [plan_node $child] child_cost child_moves child_cuts
      incr cost $child_cost
      lappend moves {*}$child_moves
      lappend cuts {*}$child_cuts
    }
  }
  set repeater [dict get $entry driver]
  if {$repeater eq "NULL"} {
    return [list $cost $moves $cuts]
  }
  set input [[pin $repeater A] getNet]
  set input_polarity [dict get $::tree [$input getName] polarity]
  set cut_moves [list [list [pin $repeater A] kill $input_polarity]]
  set fits 1
  foreach other [behind $name] {
    foreach load [dict get $::tree $other logic] {
      lassign $load iterm to_rates
      if {$to_rates} {
        continue
      }
      if {[dict get $::tree $other polarity] != $input_polarity} {
        set fits 0
      }
      lappend cut_moves [list $iterm net $input]
    }
  }
  if {$fits && [llength $cut_moves] < $cost} {
    return [list [llength $cut_moves] $cut_moves [list $name]]
  }
  list $cost $moves $cuts
}

lassign [plan_node [$root getName]] move_count moves cuts
set kill_polarities {}
foreach move $moves {
  lassign $move iterm kind target
  if {$kind eq "kill" && $target ni $kill_polarities} {
    lappend kill_polarities $target
  }
}
if {[llength $kill_polarities] == 0} {
  error "eco floor: engine_dup reaches no lane rate register"
}
foreach name $cuts {
  set repeater [dict get $tree $name driver]
  puts "eco floor: kill takes engine_dup's place at [$repeater getName] ([[$repeater getMaster] getName]), input\
    [[[pin $repeater A] getNet] getName]"
}
foreach move $moves {
  lassign $move iterm kind target
  puts [format "eco floor: %s/%s moves to %s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [expr {$kind eq "net" ? [$target getName] : ($target ? "!kill" : "kill")}]]
}

# engine_dup for the new gate: the first net of its polarity that still
# carries it, or a spare inverter on the QN
set cut_behind {}
foreach name $cuts {
  lappend cut_behind {*}[behind $name]
}
set dup_net ""
dict for {name entry} $tree {
  if {[dict get $entry polarity] == 0 && $name ni $cut_behind &&
      ($dup_net eq "" || [dict get $entry depth] < [dict get $tree [$dup_net getName] depth])} {
    set dup_net [dict get $entry net]
  }
}

# the floored term: the AND of the QN nets of engine_value[23:14]
set value_n {}
for {set bit 14} {$bit < 24} {incr bit} {
  lappend value_n [[pin [register "u_rate.u_engine.value\\\[$bit\\\]"] QN] getNet]
}

# the changed paths: engine_dup and engine_value[23:14] to the lane rate registers
set sources [get_cells [lmap inst [concat [list $dup_register] [lmap net $value_n {driver_inst $net}]] {$inst getName}]]
set ends [get_pins [lmap name [dict keys $rate_registers] {string cat $name /D}]]
proc changed_paths {label} {
  set slacks {}
  foreach check {max min} {
    set path [find_timing_paths -from $::sources -to $::ends -path_delay $check]
    lappend slacks [get_property $path slack]
  }
  puts [format "eco floor: changed paths %s, worst setup %.1f ps, worst hold %.1f ps" $label {*}$slacks]
  return $slacks
}
lassign [slacks $rules $::env(RESULTS_DIR)/5_5_eco_floor_start.spef] setup hold
puts [format "eco floor: start, worst setup %.1f ps, worst hold %.1f ps" $setup $hold]
changed_paths start

# free placed spares by kind, with their groups
set spares [dict create]
set spare_group [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_g([0-9]+)_([a-z0-9]+)_([0-9]+)$} [$inst getName] -> group kind index]} {
    continue
  }
  set free [expr {[[output_pin $inst] getNet] eq "NULL"}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && ($net eq "NULL" || ![regexp {^spare_g[0-9]+_(lo|hi)$} [$net getName]])} {
      set free 0
    }
  }
  if {$free && [$inst getPlacementStatus] in {PLACED FIRM LOCKED}} {
    dict lappend spares $kind $inst
    dict set spare_group $inst $group
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc mean {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    lassign $point x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
}

# patches: role, kind, inputs by pin
# Inputs are nets of the start or the roles of gates listed before them. The
# smallest patch is five gates. The spare groups hold one AND3 each, so it
# takes spares from four groups; the patch of one group builds the same term
# from its AND3, NAND3, two AND2, a NAND2, a NOR2 and its AO21, also three
# gates deep, with short wires between them. An inverter gives engine_dup
# where no net carries it, and another gives !kill where loads need it.
set tail {}
set dup_input $dup_net
if {$dup_net eq ""} {
  lappend tail [list floor_dup inv {A} [list $root]]
  set dup_input floor_dup
}
set five [list \
  [list floor_a and3 {A B C} [lrange $value_n 0 2]] \
  [list floor_b and3 {A B C} [lrange $value_n 3 5]] \
  [list floor_c and3 {A B C} [lrange $value_n 6 8]] \
  [list floor_d and3 {A B C} {floor_a floor_b floor_c}] \
  {*}$tail \
  [list floor_kill ao21 {A1 A2 B} [list floor_d [lindex $value_n 9] $dup_input]]]
set one_group [list \
  [list floor_a and3 {A B C} [lrange $value_n 0 2]] \
  [list floor_r nand3 {A B C} [lrange $value_n 3 5]] \
  [list floor_s nand2 {A B} [lrange $value_n 6 7]] \
  [list floor_p and2 {A B} [lrange $value_n 8 9]] \
  [list floor_m nor2 {A B} {floor_r floor_s}] \
  [list floor_n and2 {A B} {floor_a floor_p}] \
  {*}$tail \
  [list floor_kill ao21 {A1 A2 B} [list floor_m floor_n $dup_input]]]
if {1 in $kill_polarities} {
  lappend five [list floor_kill_n inv {A} {floor_kill}]
  lappend one_group [list floor_kill_n inv {A} {floor_kill}]
}

# the cells whose pins move to kill and to !kill
set sinks [dict create]
foreach move $moves {
  lassign $move iterm kind target
  if {$kind eq "kill"} {
    dict lappend sinks [expr {$target ? "floor_kill_n" : "floor_kill"}] [$iterm getInst]
  }
}

proc manhattan {first second} {
  expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}
}

# A gate's cells are the start's cells that drive its inputs, or those of the
# gates that do, and the cells it comes to drive. Its candidates are free
# spares of its kind, of one group if one is given, at most spare_reach um
# from the centre of its cells, so that no new wire grows past what the
# paths' slack allows. The spares are chosen together, for the least wire from
# each gate to what drives it and to the centre of what it comes to drive:
# taking each gate's nearest spare in turn can push the next gate far off once
# a group runs out of a kind. Returns the wire and the spares by role, or the
# reason why no spare fits.
set spare_reach 100.0
set choices 6
proc plan {gates group} {
  set ::plan_gates $gates
  set ::anchors [dict create]
  set ::candidates [dict create]
  foreach gate $gates {
    lassign $gate role kind pins inputs
    set points {}
    foreach input $inputs {
      if {[dict exists $::anchors $input]} {
        lappend points {*}[dict get $::anchors $input]
      } else {
        lappend points [centre [driver_inst $input]]
      }
    }
    if {[dict exists $::sinks $role]} {
      lappend points {*}[lmap inst [dict get $::sinks $role] {centre $inst}]
    }
    dict set ::anchors $role $points
    lassign [mean $points] target_x target_y
    set near {}
    foreach inst [expr {[dict exists $::spares $kind] ? [dict get $::spares $kind] : {}}] {
      if {$group ne "" && [dict get $::spare_group $inst] != $group} {
        continue
      }
      lassign [centre $inst] x y
      set distance [expr {hypot($x - $target_x, $y - $target_y) / $::units}]
      if {$distance <= $::spare_reach} {
        lappend near [list $inst $distance]
      }
    }
    if {[llength $near] == 0} {
      return [list fails [format "no free placed spare of kind %s within %.0f um of the cells of %s (at %.1f %.1f um)" \
        $kind $::spare_reach $role [expr {$target_x / double($::units)}] [expr {$target_y / double($::units)}]]]
    }
    dict set ::candidates $role [lrange [lsort -real -index 1 $near] 0 [expr {$::choices - 1}]]
  }
  set ::best_cost inf
  set ::best_picks {}
  search 0 0 {}
  if {$::best_picks eq ""} {
    return [list fails "too few free spares near engine_dup for the [llength $gates] gates"]
  }
  list $::best_cost $::best_picks
}

proc search {index cost picks} {
  if {$cost >= $::best_cost} {
    return
  }
  if {$index == [llength $::plan_gates]} {
    set ::best_cost $cost
    set ::best_picks $picks
    return
  }
  lassign [lindex $::plan_gates $index] role kind pins inputs
  foreach candidate [dict get $::candidates $role] {
    set inst [lindex $candidate 0]
    if {$inst in [dict values $picks]} {
      continue
    }
    set here [centre $inst]
    set added 0
    foreach input $inputs {
      set there [centre [expr {[dict exists $picks $input] ? [dict get $picks $input] : [driver_inst $input]}]]
      set added [expr {$added + [manhattan $here $there]}]
    }
    if {[dict exists $::sinks $role]} {
      set added [expr {$added + [manhattan $here [mean [lmap sink [dict get $::sinks $role] {centre $sink}]]]}]
    }
    search [expr {$index + 1}] [expr {$cost + $added}] [dict replace $picks $role $inst]
  }
}

# The five-gate patch unless a single group's patch needs less wire.
lassign [plan $five ""] cost picks
if {$cost eq "fails"} {
  error "eco floor: $picks"
}
set gates $five
set chosen $picks
set anchors_chosen $anchors
puts [format "eco floor: five-gate patch, %.1f um of wire" [expr {$cost / double($units)}]]
foreach group [lsort -integer -unique [dict values $spare_group]] {
  lassign [plan $one_group $group] group_cost group_picks
  if {$group_cost ne "fails" && $group_cost < $cost} {
    set cost $group_cost
    set gates $one_group
    set chosen $group_picks
    set anchors_chosen $anchors
    puts [format "eco floor: patch of group %d, %.1f um of wire" $group [expr {$cost / double($units)}]]
  }
}
puts "eco floor: [llength $gates] gates"

foreach gate $gates {
  lassign $gate role kind
  set inst [dict get $chosen $role]
  lassign [centre $inst] x y
  lassign [mean [dict get $anchors_chosen $role]] target_x target_y
  puts [format "eco floor: %s is %s (%s) at %.2f %.2f um, %.1f um from its cells" $role [$inst getName] \
    [[$inst getMaster] getName] [expr {$x / double($units)}] [expr {$y / double($units)}] \
    [expr {hypot($x - $target_x, $y - $target_y) / $units}]]
}

# rewiring in an incremental routing session
set_routing_layers -signal $::env(BD_SIGNAL_LAYERS) -clock $::env(BD_CLOCK_LAYERS)
global_route -start_incremental

set touched {}
proc touch {net} {
  if {$net ne "NULL" && $net ni $::touched} {
    lappend ::touched $net
  }
}

# A spare may be held dont_touch, which refuses new connections. The flag is
# cleared for the edit and set again after it.
set outputs [dict create]
foreach gate $gates {
  lassign $gate role kind pins inputs
  set inst [dict get $chosen $role]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL"} {
      touch $net
      set net_held [$net isDoNotTouch]
      $net setDoNotTouch 0
      $iterm disconnect
      $net setDoNotTouch $net_held
    }
  }
  foreach pin_name $pins input $inputs {
    set net [expr {[dict exists $outputs $input] ? [dict get $outputs $input] : $input}]
    [pin $inst $pin_name] connect $net
    touch $net
  }
  set output [odb::dbNet_create $block ${role}_net]
  [output_pin $inst] connect $output
  dict set outputs $role $output
  touch $output
  $inst setDoNotTouch $held
}

foreach move $moves {
  lassign $move iterm kind target
  set net [expr {$kind eq "net" ? $target : [dict get $outputs [expr {$target ? "floor_kill_n" : "floor_kill"}]]}]
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco floor: [llength $touched] nets routed again"
global_route -end_incremental
set drc $::env(REPORTS_DIR)/5_5_eco_floor_drc.rpt
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $drc -verbose 0
if {[file exists $drc] && [file size $drc] > 0} {
  error "eco floor: the router left violations, see $drc"
}

lassign [slacks $rules $::env(RESULTS_DIR)/5_5_eco_floor.spef] setup hold
puts [format "eco floor: after, worst setup %.1f ps, worst hold %.1f ps" $setup $hold]
lassign [changed_paths after] setup hold
report_checks -from $sources -to $ends -path_delay max -format end -group_path_count 5
report_checks -from $sources -to $ends -path_delay min -format end -group_path_count 5
report_checks -from $sources -to $ends -path_delay max -fields {cap slew fanout} -digits 1
if {$setup < 0 || $hold < 0} {
  error "eco floor: the changed paths miss their timing"
}
write_db $::env(RESULTS_DIR)/5_route.odb
puts "eco floor: done"
