# Spare flop trial: the ring node's acknowledge held one core cycle, in metal on the rate floor ECO'd 1.1 GHz top

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TRIAL_START) 5_route.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

proc fail {message} {
  error "flop trial: $message"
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

proc pin_net {inst name} {
  set net [[pin $inst $name] getNet]
  if {$net eq "NULL"} {
    fail "[$inst getName]/$name is open"
  }
  return $net
}

# the new register's name and clock in the synthesized netlist
set netlist_file $::env(TRIAL_NETLIST)
set handle [open $netlist_file]
set netlist [read $handle]
close $handle
if {![regexp {\\(u_ring\.acknowledge_held\$_[A-Z_]+_)\s+\(([^;]*)\);} $netlist -> flop_name flop_pins]} {
  fail "no register u_ring.acknowledge_held in $netlist_file"
}
if {![regexp {\.CLK\(([^)]+)\)} $flop_pins -> synth_clock]} {
  fail "$flop_name has no clock in $netlist_file"
}
set synth_clock [string trim $synth_clock]
set flop_gate none
if {$synth_clock ni {core_clk ring_clk}} {
  set at [string first ".GCLK($synth_clock)" $netlist]
  if {$at < 0} {
    fail "the clock $synth_clock of $flop_name comes from neither a port nor a clock gate"
  }
  regexp {^\\(\S+)} [string range $netlist [string last "\\" $netlist $at] $at] -> flop_gate
}
unset netlist
puts "flop trial: $flop_name is clocked by $synth_clock, gate $flop_gate"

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
if {[dict exists $registers u_ring.acknowledge_held]} {
  fail "the layout already holds u_ring.acknowledge_held"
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
set wanted [list $synth_clock $flop_gate 0]
if {$flop_gate ne "none"} {
  set gate_inst [$block findInst $flop_gate]
  if {$gate_inst eq "NULL"} {
    fail "no clock gate $flop_gate in the layout"
  }
  lassign [clock_key [pin_net $gate_inst CLK]] root
  set wanted [list $root $flop_gate 0]
}
set right_leaves [dict filter $leaves script {name entry} {expr {[lindex $entry 1] eq $wanted}}]
if {[dict size $right_leaves] == 0} {
  fail "no leaf net of clock $wanted"
}
puts "flop trial: [dict size $leaves] leaf nets, [dict size $right_leaves] of them for $wanted"

# the change's fixed ends: the acknowledge register and the synchronizer's first stage
# Spare flops give QN alone, and equivalence pairs the new register only if the
# flop holds the acknowledge itself. So D takes the synchronizer's old input,
# and a spare inverter on QN drives the first stage.
set acknowledge [register u_ring.u_regs.acknowledge]
set first_stage [register u_ring.u_acknowledge_sync.meta]
set acknowledge_net [pin_net $first_stage D]
set inverter [[driver $acknowledge_net] getInst]
if {![string match INV* [[$inverter getMaster] getName]] || [pin_net $inverter A] ne [pin_net $acknowledge QN]} {
  fail "[$acknowledge_net getName] is not the acknowledge: its driver [$inverter getName] is not an inverter on the QN"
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

proc nearest {kind point} {
  set best NULL
  set best_distance inf
  foreach inst [expr {[dict exists $::spares $kind] ? [dict get $::spares $kind] : {}}] {
    set here [distance [centre $inst] $point]
    if {$here < $best_distance} {
      set best $inst
      set best_distance $here
    }
  }
  if {$best eq "NULL"} {
    fail "no free placed spare of kind $kind"
  }
  return $best
}

# the spares, nearest to the cells they join
set flop_anchor [mean [list [centre $inverter] [centre $first_stage]]]
set flop [nearest dff $flop_anchor]
set spare_name [$flop getName]
set flop_point [centre $flop]
set inverter_spare [nearest inv [mean [list $flop_point [centre $first_stage]]]]
foreach {role inst anchor} [list flop $flop $flop_anchor inverter $inverter_spare [mean [list $flop_point [centre $first_stage]]]] {
  lassign [centre $inst] x y
  puts [format "flop trial: %s is %s (%s) at %.2f %.2f um, %.1f um from its cells" $role [$inst getName] \
    [[$inst getMaster] getName] [um $x] [um $y] [um [distance [centre $inst] $anchor]]]
}

# the clock leaf: the right leaf net with a sink nearest to the flop, beside
# the nearest leaf of any clock
proc nearest_leaf {candidates} {
  set best {}
  dict for {name entry} $candidates {
    set net [lindex $entry 0]
    foreach iterm [$net getITerms] {
      set here [distance [centre [$iterm getInst]] $::flop_point]
      if {$best eq "" || $here < [lindex $best 1]} {
        set best [list $net $here [$iterm getInst]]
      }
    }
  }
  return $best
}
lassign [nearest_leaf $right_leaves] leaf leaf_distance leaf_cell
lassign [nearest_leaf $leaves] any_leaf any_distance any_cell
set leaf_sinks {}
foreach iterm [$leaf getITerms] {
  if {[$iterm isInputSignal]} {
    lappend leaf_sinks [[$iterm getInst] getName]
  }
}
puts [format "flop trial: clock leaf %s (%s), %d sinks, nearest %s at %.1f um" [$leaf getName] $wanted \
  [llength $leaf_sinks] [$leaf_cell getName] [um $leaf_distance]]
puts [format "flop trial: nearest leaf of any clock %s (%s), %s at %.1f um" [$any_leaf getName] \
  [lindex [dict get $leaves [$any_leaf getName]] 1] [$any_cell getName] [um $any_distance]]

# the scan hop: the nearest chained register whose QN feeds the next SI
# Only a register on the flop's own clock root is taken, because the shift
# constraints assume that no chain crosses between the clocks.
set hop {}
set nearest_any {}
foreach inst [$block getInsts] {
  if {![is_register $inst] || $inst eq $first_stage} {
    continue
  }
  set clock_net [[pin $inst CLK] getNet]
  set output [[pin $inst QN] getNet]
  if {$clock_net eq "NULL" || $output eq "NULL"} {
    continue
  }
  set successor NULL
  foreach iterm [$output getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set successor $iterm
    }
  }
  if {$successor eq "NULL"} {
    continue
  }
  set here [distance [centre $inst] $flop_point]
  if {$nearest_any eq "" || $here < [lindex $nearest_any 1]} {
    set nearest_any [list $inst $here [lindex [clock_key $clock_net] 0]]
  }
  if {[lindex [clock_key $clock_net] 0] ne [lindex $wanted 0]} {
    continue
  }
  if {$hop eq "" || $here < [lindex $hop 1]} {
    set hop [list $inst $here $successor]
  }
}
if {$hop eq ""} {
  fail "no chained register on [lindex $wanted 0]"
}
lassign $hop hop_register hop_distance successor
set successor_inst [$successor getInst]
puts [format "flop trial: scan hop after %s (%.1f um), before %s" [$hop_register getName] [um $hop_distance] \
  [$successor_inst getName]]
puts [format "flop trial: nearest chained register of any clock %s (%s, %.1f um)" [[lindex $nearest_any 0] getName] \
  [lindex $nearest_any 2] [um [lindex $nearest_any 1]]]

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

proc leaf_slacks {label} {
  set cells [get_cells $::leaf_sinks]
  set figures [list [worst max -to $cells] [worst min -to $cells] [worst max -from $cells] [worst min -from $cells]]
  puts [format "flop trial: %s, the leaf's %d sinks: into setup %s hold %s ps, out of setup %s hold %s ps" $label \
    [llength $::leaf_sinks] {*}$figures]
}

proc hop_slacks {label from to} {
  puts [format "flop trial: %s, %s to %s setup %s hold %s ps" $label [get_full_name $from] [get_full_name $to] \
    [worst max -from $from -to $to] [worst min -from $from -to $to]]
}

extracted $::env(RESULTS_DIR)/5_5_flop_trial_start.spef
puts [format "flop trial: start, worst setup %.1f ps, worst hold %.1f ps" [worst_slack -max] [worst_slack -min]]
leaf_slacks start
hop_slacks start [get_cells [$hop_register getName]] [get_cells [$successor_inst getName]]
hop_slacks start [get_cells [$acknowledge getName]] [get_cells [$first_stage getName]]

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

set held_n [odb::dbNet_create $block flop_trial_held_n]
set held [odb::dbNet_create $block flop_trial_held]
rewire [pin $flop D] $acknowledge_net
rewire [pin $flop CLK] $leaf
rewire [pin $flop SI] [pin_net $hop_register QN]
rewire [pin $flop SE] [pin_net $hop_register SE]
rewire [pin $flop QN] $held_n
rewire $successor $held_n
rewire [pin $inverter_spare A] $held_n
rewire [pin $inverter_spare Y] $held
rewire [pin $first_stage D] $held

if {![$flop rename $flop_name]} {
  fail "$spare_name cannot be renamed $flop_name"
}
puts "flop trial: $spare_name renamed $flop_name"

foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "flop trial: [llength $touched] nets routed again: [join [lmap net $touched {$net getName}] {, }]"
global_route -end_incremental
set drc $::env(REPORTS_DIR)/5_5_flop_trial_drc.rpt
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $drc -verbose 0
if {[file exists $drc] && [file size $drc] > 0} {
  fail "the router left violations, see $drc"
}

extracted $::env(RESULTS_DIR)/5_5_flop_trial.spef
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "flop trial: after, worst setup %.1f ps, worst hold %.1f ps" $setup $hold]
leaf_slacks after
set new_flop [get_cells $flop_name]
hop_slacks after [get_cells [$acknowledge getName]] $new_flop
hop_slacks after $new_flop [get_cells [$first_stage getName]]
hop_slacks after [get_cells [$hop_register getName]] $new_flop
hop_slacks after $new_flop [get_cells [$successor_inst getName]]
report_checks -through [get_pins $flop_name/D] -path_delay min_max -format full_clock_expanded -digits 1
report_checks -from $new_flop -path_delay min_max -format full_clock_expanded -digits 1
if {$setup < 0 || $hold < 0} {
  fail "the top misses its timing after the change"
}
write_db $::env(RESULTS_DIR)/5_route.odb
puts "flop trial: done"
