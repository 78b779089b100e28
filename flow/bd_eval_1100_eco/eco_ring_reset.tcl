# Metal-only ECO on the rate floor ECO'd 1.1 GHz top: the ring node's power-up mend, made of placed spare flops and gates

# The mend adds a two-flop synchronizer of the raw ring_rst_n on core_clk and
# a hold register behind it, and gates the register strobe with the hold.
# Each new register is a spare flop, renamed after its synthesized register,
# and the logic is spare gates. No cell is added, moved or resized.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(RING_START) 5_route.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

proc fail {message} {
  error "ring reset: $message"
}

proc um {value} {
  expr {$value / double($::units)}
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {first second} {
  expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}
}

proc mean {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
}

proc pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    fail "[$inst getName] has no pin $name"
  }
  return $iterm
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  fail "[$inst getName] has no output"
}

proc pin_net {inst name} {
  set net [[pin $inst $name] getNet]
  if {$net eq "NULL"} {
    fail "[$inst getName]/$name is open"
  }
  return $net
}

# the new registers' names and clocks in the synthesized netlist
# Roles: meta and released are the synchronizer's stages, hold the hold register.
set new_registers [dict create \
  meta u_ring.u_regs.u_ring_reset_sync.meta \
  released u_ring.u_regs.u_ring_reset_sync.q \
  hold u_ring.u_regs.ring_start_hold]
set netlist_file $::env(RING_NETLIST)
set handle [open $netlist_file]
set netlist [read $handle]
close $handle
set flop_names [dict create]
dict for {role register} $new_registers {
  set pattern [string cat {\\(} [string map {. {\.}} $register] {\$_[A-Z_]+_)\s+\(([^;]*)\);}]
  if {![regexp $pattern $netlist -> flop_name flop_pins]} {
    fail "no register $register in $netlist_file"
  }
  if {![regexp {\.CLK\(\s*([^)\s]+)\s*\)} $flop_pins -> synth_clock]} {
    fail "$flop_name has no clock in $netlist_file"
  }
  if {$synth_clock ne "core_clk"} {
    fail "$flop_name is clocked by $synth_clock, not by the ungated core_clk"
  }
  dict set flop_names $role $flop_name
  puts "ring reset: $flop_name is clocked by $synth_clock, gate none"
}
unset netlist
set wanted [list core_clk none 0]

# registers by their RTL names
set registers [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(.*)\$_[A-Z_]+_$} [$inst getName] -> name]} {
    dict set registers $name $inst
  }
}
proc register {name} {
  if {![dict exists $::registers $name]} {
    fail "no register $name"
  }
  dict get $::registers $name
}
dict for {role register} $new_registers {
  if {[dict exists $registers $register]} {
    fail "the layout already holds $register"
  }
}

# The clock of a net: its root port, the clock gate it passes, if any, and
# whether it is inverted. Repeaters are followed back from the net's driver.
set clock_of [dict create]
proc clock_key {net} {
  set name [$net getName]
  if {[dict exists $::clock_of $name]} {
    return [dict get $::clock_of $name]
  }
  set key {}
  set bterms [$net getBTerms]
  set source [driver $net]
  if {[llength $bterms]} {
    set key [list [[lindex $bterms 0] getName] none 0]
  } elseif {$source ne "NULL"} {
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set input [[pin $inst A] getNet]
      if {$input ne "NULL"} {
        lassign [clock_key $input] root gate inverted
        if {$root ne ""} {
          set key [list $root $gate [expr {$inverted ^ [string match *INV* $master]}]]
        }
      }
    } elseif {[string match ICG* $master]} {
      set input [[pin $inst CLK] getNet]
      if {$input ne "NULL"} {
        lassign [clock_key $input] root gate inverted
        if {$root ne "" && $gate eq "none"} {
          set key [list $root [$inst getName] $inverted]
        }
      }
    }
  }
  dict set ::clock_of $name $key
  return $key
}

proc is_register {inst} {
  set master [$inst getMaster]
  expr {[$master isSequential] && [$master findMTerm SI] ne "NULL" && ![string match spare_* [$inst getName]]}
}

proc is_repeater {inst} {
  set master [$inst getMaster]
  expr {[$master getType] eq "CORE" && ![$master isSequential] && [regexp {^(BUF|HB|INV)} [$master getName]]}
}

proc is_endpoint {inst} {
  set master [$inst getMaster]
  expr {[$master isSequential] || [$master getType] ne "CORE"}
}

# leaf nets: nets with register clock pins, by clock
set leaves [dict create]
foreach inst [$block getInsts] {
  if {![is_register $inst]} {
    continue
  }
  set net [[pin $inst CLK] getNet]
  if {$net ne "NULL"} {
    dict set leaves [$net getName] [list $net [clock_key $net]]
  }
}
set right_leaves [dict filter $leaves script {name entry} {expr {[lindex $entry 1] eq $wanted}}]
if {[dict size $right_leaves] == 0} {
  fail "no leaf net of clock $wanted"
}
puts "ring reset: [dict size $leaves] leaf nets, [dict size $right_leaves] of them for $wanted"

# A net and the repeaters behind it: each net with the polarity it carries
# (1 for the source's own value) and the loads that are not repeaters.
proc repeater_tree {root polarity} {
  set tree {}
  set queue [list [list $root $polarity]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net polarity
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        set output [[output_pin $inst] getNet]
        if {$output ne "NULL"} {
          lappend queue [list $output [expr {$polarity ^ [string match INV* [[$inst getMaster] getName]]}]]
        }
        continue
      }
      lappend loads $iterm
    }
    lappend tree [list $net $polarity $loads]
  }
  return $tree
}

# the strobe: the acknowledge's loads that are logic
# The acknowledge leaves the core side only for the ring node's synchronizer,
# so every logic load of its tree makes the strobe. Registers and scan inputs
# keep the acknowledge as it is.
set acknowledge [register u_ring.u_regs.acknowledge]
set acknowledge_n [pin_net $acknowledge QN]
set strobe_loads {}
foreach entry [repeater_tree $acknowledge_n 0] {
  lassign $entry net polarity loads
  foreach iterm $loads {
    if {![is_endpoint [$iterm getInst]]} {
      lappend strobe_loads [list $iterm $polarity]
    }
  }
}
if {[llength $strobe_loads] == 0} {
  fail "the acknowledge reaches no strobe logic"
}
foreach load $strobe_loads {
  lassign $load iterm polarity
  puts [format "ring reset: strobe load %s/%s (%s) takes %s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [[[$iterm getInst] getMaster] getName] [expr {$polarity ? "the acknowledge" : "its complement"}]]
}

# the raw ring reset and the core reset, each with the nets that carry it
proc carriers {root polarity} {
  set nets {}
  foreach entry [repeater_tree $root $polarity] {
    if {[lindex $entry 1]} {
      lappend nets [lindex $entry 0]
    }
  }
  return $nets
}
set ring_reset_port [$block findBTerm ring_rst_n]
if {$ring_reset_port eq "NULL" || [$ring_reset_port getNet] eq "NULL"} {
  fail "no net on the port ring_rst_n"
}
set sources [dict create]
dict set sources ring_rst_n [carriers [$ring_reset_port getNet] 1]
set core_reset [register u_core_reset.rst_n_synced]
dict set sources core_rst [carriers [pin_net $core_reset QN] 1]
dict set sources acknowledge_n [list $acknowledge_n]
dict for {name nets} $sources {
  puts "ring reset: $name is carried by [llength $nets] nets"
}

# the source net nearest to a point, with the distance to its nearest cell
proc nearest_net {source point} {
  set best {}
  foreach net [dict get $::sources $source] {
    foreach iterm [$net getITerms] {
      set here [distance [centre [$iterm getInst]] $point]
      if {$best eq "" || $here < [lindex $best 1]} {
        set best [list $net $here]
      }
    }
  }
  return $best
}

# free placed spares by kind, as the floor ECO finds them
set spares [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_g([0-9]+)_([a-z0-9]+)_([0-9]+)$} [$inst getName] -> group kind index]} {
    continue
  }
  set free 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      set free 0
    }
    if {[$iterm isInputSignal] && ($net eq "NULL" || ![regexp {^spare_g[0-9]+_(lo|hi)$} [$net getName]])} {
      set free 0
    }
  }
  if {$free && [$inst getPlacementStatus] in {PLACED FIRM LOCKED}} {
    dict lappend spares $kind $inst
  }
}

# chained registers, with their clocks and the SI pin that follows each
# A new flop goes only behind a register of its own clock, ungated core_clk.
# The shift constraints assume that no chain crosses between the clocks, and a
# register behind a clock gate on core_clk sees its clock later than the
# ungated leaves: in the first run two such hops, 0.5 and 2.1 um long, missed
# hold at FF by 14.5 and 3.8 ps.
set chained {}
foreach inst [$block getInsts] {
  if {![is_register $inst]} {
    continue
  }
  set clock_net [[pin $inst CLK] getNet]
  set output [[pin $inst QN] getNet]
  if {$clock_net eq "NULL" || $output eq "NULL"} {
    continue
  }
  foreach iterm [$output getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend chained [list $inst $iterm [clock_key $clock_net]]
    }
  }
}
if {[lsearch -exact -index 2 $chained $wanted] < 0} {
  fail "no chained register on $wanted"
}

proc nearest_sink {point} {
  set best {}
  dict for {name entry} $::right_leaves {
    foreach iterm [[lindex $entry 0] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set here [distance [centre [$iterm getInst]] $point]
      if {$best eq "" || $here < [lindex $best 1]} {
        set best [list [lindex $entry 0] $here [$iterm getInst]]
      }
    }
  }
  return $best
}

proc nearest_chained {point taken {clock ""}} {
  set best {}
  foreach entry $::chained {
    lassign $entry inst successor key
    if {$inst in $taken || $key ne [expr {$clock eq "" ? $::wanted : $clock}]} {
      continue
    }
    set here [distance [centre $inst] $point]
    if {$best eq "" || $here < [lindex $best 1]} {
      set best [list $inst $here $successor]
    }
  }
  return $best
}

# the patch: role, kind, inputs by pin
# An input is a source above or the role of another spare. A flop's output is
# QN, so each role's net carries the complement of a new register. The hold's
# next state is !released & (core_rst | hold), the kit's AO22 with both A1 and
# B1 on the synchronizer's QN. The strobe's acknowledge input becomes
# !acknowledge & !hold, or acknowledge | hold where a load takes the
# acknowledge itself.
set gates [list \
  [list meta dff {D ring_rst_n}] \
  [list meta_inv inv {A meta}] \
  [list released dff {D meta_inv}] \
  [list hold dff {D hold_next}] \
  [list hold_inv inv {A hold}] \
  [list hold_next mux2 {A1 released A2 core_rst B1 released B2 hold_inv}]]
set sinks [dict create]
foreach load $strobe_loads {
  lassign $load iterm polarity
  dict lappend sinks [expr {$polarity ? "strobe_gate_n" : "strobe_gate"}] $iterm
}
if {[dict exists $sinks strobe_gate]} {
  lappend gates [list strobe_gate and2 {A acknowledge_n B hold}]
}
if {[dict exists $sinks strobe_gate_n]} {
  lappend gates [list strobe_gate_n nand2 {A acknowledge_n B hold}]
}

# each role's neighbours among the roles, in both directions
set neighbours [dict create]
foreach gate $gates {
  lassign $gate role kind pins
  dict set neighbours $role {}
}
foreach gate $gates {
  lassign $gate role kind pins
  foreach {pin_name input} $pins {
    if {[dict exists $neighbours $input]} {
      foreach {from to} [list $role $input $input $role] {
        if {$to ni [dict get $neighbours $from]} {
          dict lappend neighbours $from $to
        }
      }
    }
  }
}

# Candidates are the free placed spares of each kind nearest to the strobe
# loads and the acknowledge, within spare_reach um. The spares are chosen
# together, for the least wire to the sources, between the spares, to the
# strobe loads and, for a flop, to its clock leaf's nearest sink and to the
# nearest chained register.
set anchor [mean [concat [list [centre $acknowledge]] [lmap load $strobe_loads {centre [[lindex $load 0] getInst]}]]]
set spare_reach 100.0
set choices 6
set fixed_cost [dict create]
set candidates [dict create]
foreach gate $gates {
  lassign $gate role kind pins
  set near {}
  foreach inst [expr {[dict exists $spares $kind] ? [dict get $spares $kind] : {}}] {
    set here [distance [centre $inst] $anchor]
    if {[um $here] <= $spare_reach} {
      lappend near [list $inst $here]
    }
  }
  if {[llength $near] < [llength [lsearch -all -index 1 $gates $kind]]} {
    fail [format "too few free placed spares of kind %s within %.0f um of the strobe (at %.1f %.1f um)" $kind \
      $spare_reach [um [lindex $anchor 0]] [um [lindex $anchor 1]]]
  }
  set nearest_spares {}
  foreach entry [lrange [lsort -integer -index 1 $near] 0 [expr {$choices - 1}]] {
    set inst [lindex $entry 0]
    set point [centre $inst]
    set cost 0
    foreach {pin_name input} $pins {
      if {[dict exists $sources $input]} {
        incr cost [lindex [nearest_net $input $point] 1]
      }
    }
    if {[dict exists $sinks $role]} {
      incr cost [distance $point [mean [lmap iterm [dict get $sinks $role] {centre [$iterm getInst]}]]]
    }
    if {$kind eq "dff"} {
      incr cost [lindex [nearest_sink $point] 1]
      incr cost [lindex [nearest_chained $point {}] 1]
    }
    dict set fixed_cost $role $inst $cost
    lappend nearest_spares $inst
  }
  dict set candidates $role $nearest_spares
}

set best_cost inf
set best_picks {}
proc search {index cost picks} {
  if {$cost >= $::best_cost} {
    return
  }
  if {$index == [llength $::gates]} {
    set ::best_cost $cost
    set ::best_picks $picks
    return
  }
  set role [lindex $::gates $index 0]
  foreach inst [dict get $::candidates $role] {
    if {$inst in [dict values $picks]} {
      continue
    }
    set here [centre $inst]
    set added [dict get $::fixed_cost $role $inst]
    foreach other [dict get $::neighbours $role] {
      if {[dict exists $picks $other]} {
        incr added [distance $here [centre [dict get $picks $other]]]
      }
    }
    search [expr {$index + 1}] [expr {$cost + $added}] [dict replace $picks $role $inst]
  }
}
search 0 0 {}
if {$best_picks eq ""} {
  fail "too few free spares near the strobe for the [llength $gates] cells"
}
set chosen $best_picks
puts [format "ring reset: %d spares, %.1f um of wire" [llength $gates] [um $best_cost]]
foreach gate $gates {
  lassign $gate role kind
  set inst [dict get $chosen $role]
  lassign [centre $inst] x y
  puts [format "ring reset: %s is %s (%s) at %.2f %.2f um, %.1f um from the strobe" $role [$inst getName] \
    [[$inst getMaster] getName] [um $x] [um $y] [um [distance [list $x $y] $anchor]]]
}

# each flop's clock leaf and scan hop
# The leaf is the ungated core_clk leaf with a sink nearest to the flop; the
# nearest leaf of any clock is logged beside it. The hop is the nearest
# chained core_clk register that no other new flop follows: its QN feeds the
# flop's SI, the flop's SE joins its scan enable and the flop's QN feeds the
# SI that followed it.
set flops [dict create]
set taken {}
foreach role [dict keys $new_registers] {
  set flop [dict get $chosen $role]
  set point [centre $flop]
  lassign [nearest_sink $point] leaf leaf_distance leaf_cell
  set any {}
  dict for {name entry} $leaves {
    foreach iterm [[lindex $entry 0] getITerms] {
      if {[$iterm isInputSignal]} {
        set here [distance [centre [$iterm getInst]] $point]
        if {$any eq "" || $here < [lindex $any 1]} {
          set any [list [lindex $entry 0] $here [$iterm getInst]]
        }
      }
    }
  }
  lassign [nearest_chained $point $taken] hop hop_distance successor
  if {$hop eq ""} {
    fail "no free chained register on $wanted for $role"
  }
  lappend taken $hop
  dict set flops $role [dict create leaf $leaf hop $hop successor $successor]
  set leaf_sink_count [llength [lsearch -all -exact [lmap iterm [$leaf getITerms] {$iterm isInputSignal}] 1]]
  puts [format "ring reset: %s clock leaf %s (%s), %d sinks, nearest %s at %.1f um" $role [$leaf getName] $wanted \
    $leaf_sink_count [$leaf_cell getName] [um $leaf_distance]]
  lassign $any any_leaf any_distance any_cell
  puts [format "ring reset: %s nearest leaf of any clock %s (%s), %s at %.1f um" $role [$any_leaf getName] \
    [lindex [dict get $leaves [$any_leaf getName]] 1] [$any_cell getName] [um $any_distance]]
  puts [format "ring reset: %s scan hop after %s (%.1f um), before %s" $role [$hop getName] [um $hop_distance] \
    [[$successor getInst] getName]]
  set nearest_any {}
  foreach entry $chained {
    lassign $entry inst other key
    set here [distance [centre $inst] $point]
    if {$nearest_any eq "" || $here < [lindex $nearest_any 1]} {
      set nearest_any [list $inst $here $key]
    }
  }
  lassign $nearest_any any_register any_distance any_key
  puts [format "ring reset: %s nearest chained register of any clock %s (%s, %.1f um)" $role [$any_register getName] \
    $any_key [um $any_distance]]
}

# the objects that the timing below and the sign-off paths report name
set leaf_names [lsort -unique [lmap role [dict keys $flops] {[dict get $flops $role leaf] getName}]]
set leaf_sinks {}
foreach name $leaf_names {
  foreach iterm [[lindex [dict get $right_leaves $name] 0] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend leaf_sinks [[$iterm getInst] getName]
    }
  }
}
set strobe_pins [lmap load $strobe_loads {string cat [[[lindex $load 0] getInst] getName] / [[[lindex $load 0] getMTerm] getName]}]
set hops [lmap role [dict keys $flops] {
  list [dict get $flop_names $role] [[dict get $flops $role hop] getName] [[[dict get $flops $role successor] getInst] getName]
}]
set handle [open $::env(RESULTS_DIR)/5_5_ring_reset_objects.txt w]
foreach name $leaf_names {
  puts $handle "leaf $name"
}
foreach name $strobe_pins {
  puts $handle "strobe_pin $name"
}
foreach hop $hops {
  puts $handle "hop [join $hop { }]"
}
puts $handle "acknowledge [$acknowledge getName]"
puts $handle "core_reset [$core_reset getName]"
close $handle

# timing before and after, on parasitics extracted in the session
proc extracted {spef} {
  extract_parasitics -ext_model_file $::rules
  write_spef $spef
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $::env(BD_SDC)
}

proc worst {check args} {
  set slacks [lmap path [find_timing_paths {*}$args -path_delay $check] {get_property $path slack}]
  expr {[llength $slacks] ? [format %.1f [tcl::mathfunc::min {*}$slacks]] : "none"}
}

# Each line gives setup and hold. The figures of the changed paths are kept,
# and the stage stops after the change if any of them is negative.
set changed {}
proc paths {label name args} {
  set setup [worst max {*}$args]
  set hold [worst min {*}$args]
  puts "ring reset: $label, $name: setup $setup hold $hold ps"
  lappend ::changed $setup $hold
}

proc changed_paths {label} {
  set ::changed {}
  puts [format "ring reset: %s, whole top: setup %.1f hold %.1f ps" $label [worst_slack -max] [worst_slack -min]]
  set sinks [get_cells $::leaf_sinks]
  paths $label "into the leaf sinks ([llength $sinks])" -to $sinks
  paths $label "out of the leaf sinks ([llength $sinks])" -from $sinks
  paths $label "through the strobe" -through [get_pins $::strobe_pins]
  paths $label "from the acknowledge" -from [get_cells [$::acknowledge getName]]
  paths $label "from the core reset" -from [get_cells [$::core_reset getName]]
  paths $label "from ring_rst_n" -from [get_ports ring_rst_n]
  foreach hop $::hops {
    lassign $hop flop before after
    set flop_cell [get_cells -quiet $flop]
    if {$flop_cell eq ""} {
      paths $label "scan hop $before to $after" -from [get_cells $before] -to [get_cells $after]
    } else {
      paths $label "scan hop $before to $flop" -from [get_cells $before] -to $flop_cell
      paths $label "scan hop $flop to $after" -from $flop_cell -to [get_cells $after]
      paths $label "into $flop" -to $flop_cell
      paths $label "out of $flop" -from $flop_cell
    }
  }
}

extracted $::env(RESULTS_DIR)/5_5_ring_reset_start.spef
changed_paths start

# rewiring in an incremental routing session
set_routing_layers -signal $::env(BD_SIGNAL_LAYERS) -clock $::env(BD_CLOCK_LAYERS)
global_route -start_incremental

set touched {}
proc touch {net} {
  if {$net ne "NULL" && $net ni $::touched} {
    lappend ::touched $net
  }
}

# Spare gates and tie nets are held dont_touch, which refuses a disconnect.
# The flags are cleared for the edit and set again after it.
proc rewire {iterm net} {
  set inst [$iterm getInst]
  set inst_held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
  }
  $iterm connect $net
  touch $net
  $inst setDoNotTouch $inst_held
}

# outputs first, so that every role's net stands before its loads join it
set outputs [dict create]
foreach gate $gates {
  lassign $gate role
  set net [odb::dbNet_create $block ring_reset_$role]
  rewire [output_pin [dict get $chosen $role]] $net
  dict set outputs $role $net
}

foreach gate $gates {
  lassign $gate role kind pins
  set inst [dict get $chosen $role]
  foreach {pin_name input} $pins {
    if {[dict exists $outputs $input]} {
      set net [dict get $outputs $input]
    } else {
      set net [lindex [nearest_net $input [centre $inst]] 0]
    }
    rewire [pin $inst $pin_name] $net
  }
}

dict for {role sinks_of_role} $sinks {
  foreach iterm $sinks_of_role {
    rewire $iterm [dict get $outputs $role]
  }
}

dict for {role entry} $flops {
  set flop [dict get $chosen $role]
  set hop [dict get $entry hop]
  rewire [pin $flop CLK] [dict get $entry leaf]
  rewire [pin $flop SE] [pin_net $hop SE]
  rewire [pin $flop SI] [pin_net $hop QN]
  rewire [dict get $entry successor] [dict get $outputs $role]
}

dict for {role entry} $flops {
  set flop [dict get $chosen $role]
  set spare_name [$flop getName]
  if {![$flop rename [dict get $flop_names $role]]} {
    fail "$spare_name cannot be renamed [dict get $flop_names $role]"
  }
  puts "ring reset: $spare_name renamed [dict get $flop_names $role]"
}

foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ring reset: [llength $touched] nets routed again: [join [lmap net $touched {$net getName}] {, }]"
global_route -end_incremental
set drc $::env(REPORTS_DIR)/5_5_ring_reset_drc.rpt
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $drc -verbose 0
if {[file exists $drc] && [file size $drc] > 0} {
  fail "the router left violations, see $drc"
}

extracted $::env(RESULTS_DIR)/5_5_ring_reset.spef
changed_paths after
set top_setup [worst_slack -max]
set top_hold [worst_slack -min]
foreach name [dict values $flop_names] {
  report_checks -to [get_cells $name] -path_delay min_max -format full_clock_expanded -digits 1
}
report_checks -through [get_pins $strobe_pins] -path_delay min_max -fields {cap slew fanout} -digits 1
foreach slack $changed {
  if {$slack ne "none" && $slack < 0} {
    fail "a changed path misses its timing"
  }
}
if {$top_setup < 0 || $top_hold < 0} {
  fail "the top misses its timing after the change"
}
write_db $::env(RESULTS_DIR)/5_route.odb
puts "ring reset: done"
