# Functional ECO on the repeated code's routed top: the ring's power-up mend in ring_regs

# Three registers and four gates are added beside the core side of the ring
# handshake. The raw ring_rst_n is synchronized on core_clk, a hold register is
# set while the core reset is asserted and the synchronized ring_rst_n is low,
# and cleared once it is high, and the hold gates the strobe. The strobe only
# ever reaches the bank through the acknowledge's complement, so the gate goes
# on that complement, after the branch that returns the acknowledge to the ring.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START) 5_route.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set prefix eco_ring

proc fail {message} {
  error "eco ring: $message"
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

proc pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    fail "[$inst getName] has no pin $name"
  }
  return $iterm
}

proc pin_net {inst name} {
  set net [[pin $inst $name] getNet]
  if {$net eq "NULL"} {
    fail "[$inst getName]/$name is open"
  }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc repeater_kind {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^(BUF|HB)} $master]} {
    return buffer
  }
  if {[string match INV* $master]} {
    return inverter
  }
  return ""
}

# the new registers' names in the synthesized netlist
set netlist_file $::env(ECO_NETLIST)
set handle [open $netlist_file]
set netlist [read $handle]
close $handle
set new_registers {}
foreach rtl_name {u_ring.u_regs.u_ring_reset_sync.meta u_ring.u_regs.u_ring_reset_sync.q u_ring.u_regs.ring_start_hold} {
  set pattern [string map {. \\.} $rtl_name]
  if {![regexp "\\\\(${pattern}\\\$_\[A-Z_\]+_)\\s+\\((\[^;\]*)\\);" $netlist -> name pins]} {
    fail "no register $rtl_name in $netlist_file"
  }
  if {![regexp {\.CLK\(\s*core_clk\s*\)} $pins]} {
    fail "$name is not clocked by core_clk alone in $netlist_file"
  }
  lappend new_registers $name
}
unset netlist
lassign $new_registers meta_name released_name hold_name
puts "eco ring: registers $new_registers"

# registers of the start by their RTL names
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
foreach name $new_registers {
  if {[$block findInst $name] ne "NULL"} {
    fail "the start already holds $name"
  }
}

# the fixed ends of the change
set acknowledge [register u_ring.u_regs.acknowledge]
set returned [register u_ring.u_acknowledge_sync.meta]
set core_reset [register u_core_reset.rst_n_synced]
set ring_reset [register u_ring_reset.rst_n_meta]

# The acknowledge goes back to the ring through the inverter on its QN, the
# scan chain goes on from QN to the next SI, and every other load of QN serves
# the strobe.
set acknowledge_n [pin_net $acknowledge QN]
set return_net [pin_net $returned D]
set return_inverter [[driver $return_net] getInst]
if {[repeater_kind $return_inverter] ne "inverter" || [pin_net $return_inverter A] ne $acknowledge_n} {
  fail "the acknowledge's return [$return_net getName] is not an inverter on its QN"
}
set strobe_loads {}
foreach iterm [$acknowledge_n getITerms] {
  if {[$iterm isInputSignal] && [$iterm getInst] ne $return_inverter && [[$iterm getMTerm] getName] ne "SI"} {
    lappend strobe_loads $iterm
  }
}
if {[llength $strobe_loads] == 0} {
  fail "the acknowledge's QN serves no strobe"
}
puts "eco ring: strobe takes the acknowledge at [join [lmap iterm $strobe_loads {concat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}] {, }]"

# ring_rst_n as the ring's own synchronizer takes it, back through buffers to the port
set ring_reset_net [pin_net $ring_reset D]
set net $ring_reset_net
while {[llength [$net getBTerms]] == 0} {
  set source [driver $net]
  if {$source eq "NULL" || [repeater_kind [$source getInst]] ne "buffer"} {
    fail "[$ring_reset_net getName] does not come from a port through buffers"
  }
  set net [pin_net [$source getInst] A]
}
if {[[lindex [$net getBTerms] 0] getName] ne "ring_rst_n"} {
  fail "[$ring_reset_net getName] comes from [[lindex [$net getBTerms] 0] getName], not ring_rst_n"
}

# The core reset is the QN of the core's synchronizer. Every net of its
# repeater tree with an even count of inverters carries it, and the one whose
# driver is nearest to the acknowledge feeds the hold.
set core_reset_nets [list [list [pin_net $core_reset QN] 0]]
set index 0
while {$index < [llength $core_reset_nets]} {
  lassign [lindex $core_reset_nets $index] net inversions
  incr index
  foreach iterm [$net getITerms] {
    set kind [repeater_kind [$iterm getInst]]
    if {[$iterm isInputSignal] && $kind ne ""} {
      set output [[pin [$iterm getInst] Y] getNet]
      if {$output ne "NULL"} {
        lappend core_reset_nets [list $output [expr {$inversions + ($kind eq "inverter")}]]
      }
    }
  }
}
set anchor [centre $acknowledge]
set core_reset_net ""
foreach entry $core_reset_nets {
  lassign $entry net inversions
  if {$inversions % 2} {
    continue
  }
  set here [distance [centre [[driver $net] getInst]] $anchor]
  if {$core_reset_net eq "" || $here < $best} {
    set core_reset_net $net
    set best $here
  }
}
puts [format "eco ring: core reset from %s, driven %.1f um from the acknowledge" [$core_reset_net getName] [um $best]]

# The clock of a net: its root port, the clock gate it passes, if any, and
# whether it is inverted, followed back through repeaters from the driver.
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
  expr {[$master isSequential] && [$master findMTerm SI] ne "NULL"}
}

# the new cells, first at the acknowledge, to be legalized beside it
set flop_master [$db findMaster [[$acknowledge getMaster] getName]]
set cells {}
proc add_cell {name master_name} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    fail "no cell $master_name"
  }
  set inst [odb::dbInst_create $::block $master $name]
  $inst setLocation {*}[centre $::acknowledge]
  $inst setPlacementStatus PLACED
  lappend ::cells $inst
  return $inst
}
set meta [add_cell $meta_name [$flop_master getName]]
set released [add_cell $released_name [$flop_master getName]]
set hold [add_cell $hold_name [$flop_master getName]]
set meta_inverter [add_cell ${prefix}_meta INVx1_ASAP7_75t_R]
set hold_inverter [add_cell ${prefix}_hold INVx1_ASAP7_75t_R]
set hold_next [add_cell ${prefix}_hold_next OA21x2_ASAP7_75t_R]
set strobe_gate [add_cell ${prefix}_strobe AND2x2_ASAP7_75t_R]

# Fillers leave first so that the new cells find room, and every start cell is
# locked while the new ones are legalized.
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    lassign [$inst getLocation] x y
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
  }
}
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $cells} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $cells {
  lassign [centre $inst] x y
  puts [format "eco ring: %s %s at %.3f %.3f um, %.1f um from the acknowledge" [$inst getName] \
    [[$inst getMaster] getName] [um $x] [um $y] [um [distance [centre $inst] $anchor]]]
}

# the clock leaf: the ungated core_clk leaf with a sink nearest to the new registers
set flop_point [centre $released]
set wanted [list core_clk none 0]
set leaf ""
set leaves 0
foreach inst [$block getInsts] {
  if {![is_register $inst] || $inst in $cells} {
    continue
  }
  set net [[pin $inst CLK] getNet]
  if {$net eq "NULL" || [clock_key $net] ne $wanted} {
    continue
  }
  set here [distance [centre $inst] $flop_point]
  if {$leaf eq "" || $here < $leaf_distance} {
    set leaf $net
    set leaf_distance $here
    set leaf_cell $inst
  }
}
if {$leaf eq ""} {
  fail "no leaf net of ungated core_clk"
}
set leaf_sinks {}
foreach iterm [$leaf getITerms] {
  if {[$iterm isInputSignal]} {
    lappend leaf_sinks [[$iterm getInst] getName]
  }
}
puts [format "eco ring: clock leaf %s, %d sinks, nearest %s at %.1f um" [$leaf getName] [llength $leaf_sinks] \
  [$leaf_cell getName] [um $leaf_distance]]

# the scan hop: the nearest chained register on the ungated core_clk, whose QN
# feeds the next SI. The shift constraints assume that no chain crosses between
# the clocks, and a hop behind a gated register can miss hold at FF.
set hop ""
foreach inst [$block getInsts] {
  if {![is_register $inst] || $inst in $cells} {
    continue
  }
  set clock_net [[pin $inst CLK] getNet]
  set output [[pin $inst QN] getNet]
  if {$clock_net eq "NULL" || $output eq "NULL" || [clock_key $clock_net] ne $wanted} {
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
  if {$hop eq "" || $here < $hop_distance} {
    set hop $inst
    set hop_distance $here
    set hop_successor $successor
  }
}
if {$hop eq ""} {
  fail "no chained register on the ungated core_clk"
}
set successor_inst [$hop_successor getInst]
puts [format "eco ring: scan hop after %s (%.1f um), before %s" [$hop getName] [um $hop_distance] \
  [$successor_inst getName]]

# timing on parasitics extracted in the session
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

proc path_slacks {label args} {
  puts [format "eco ring: %s, setup %s hold %s ps" $label [worst max {*}$args] [worst min {*}$args]]
}

extracted $::env(RESULTS_DIR)/5_6_eco_ring_start.spef
puts [format "eco ring: start, worst setup %.1f ps, worst hold %.1f ps" [worst_slack -max] [worst_slack -min]]
set leaf_cells [get_cells $leaf_sinks]
path_slacks "start, into the leaf's sinks" -to $leaf_cells
path_slacks "start, out of the leaf's sinks" -from $leaf_cells
path_slacks "start, through the strobe" -from [get_cells [$acknowledge getName]] -through [get_pins \
  [lmap iterm $strobe_loads {concat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]]
path_slacks "start, scan hop" -from [get_cells [$hop getName]] -to [get_cells [$successor_inst getName]]

# the connections, in an incremental routing session
set_routing_layers -signal $::env(BD_SIGNAL_LAYERS) -clock $::env(BD_CLOCK_LAYERS)
global_route -start_incremental

set touched {}
proc join_net {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {$old ni $::touched} {
      lappend ::touched $old
    }
    $iterm disconnect
  }
  $iterm connect $net
  if {$net ni $::touched} {
    lappend ::touched $net
  }
}
proc new_net {name} {
  odb::dbNet_create $::block "${::prefix}_${name}_net"
}

# synchronizer: D of the first stage is the raw pin, the second takes its true value
set meta_n [new_net meta_n]
set meta_true [new_net meta]
set released_n [new_net released_n]
join_net [pin $meta D] $ring_reset_net
join_net [pin $meta QN] $meta_n
join_net [pin $meta_inverter A] $meta_n
join_net [pin $meta_inverter Y] $meta_true
join_net [pin $released D] $meta_true
join_net [pin $released QN] $released_n

# hold: (core reset or hold) and not released
set hold_n [new_net hold_n]
set hold_true [new_net hold]
set hold_d [new_net hold_next]
join_net [pin $hold QN] $hold_n
join_net [pin $hold_inverter A] $hold_n
join_net [pin $hold_inverter Y] $hold_true
join_net [pin $hold_next A1] $core_reset_net
join_net [pin $hold_next A2] $hold_true
join_net [pin $hold_next B] $released_n
join_net [pin $hold_next Y] $hold_d
join_net [pin $hold D] $hold_d

# strobe: the acknowledge's complement and the hold's
set strobe_n [new_net strobe_enable]
join_net [pin $strobe_gate A] $acknowledge_n
join_net [pin $strobe_gate B] $hold_n
join_net [pin $strobe_gate Y] $strobe_n
foreach iterm $strobe_loads {
  join_net $iterm $strobe_n
}

# clock and scan: the three registers go into the chain one after another
set scan_enable [pin_net $hop SE]
foreach flop [list $meta $released $hold] {
  join_net [pin $flop CLK] $leaf
  join_net [pin $flop SE] $scan_enable
}
join_net [pin $meta SI] [pin_net $hop QN]
join_net [pin $released SI] $meta_n
join_net [pin $hold SI] $released_n
join_net $hop_successor $hold_n

foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco ring: [llength $touched] nets routed again: [join [lmap net $touched {$net getName}] {, }]"
global_route -end_incremental
set drc $::env(REPORTS_DIR)/5_6_eco_ring_reset_drc.rpt
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $drc -verbose 0

# the start's fillers where no new cell stands, and new ones in the gaps
set kept 0
foreach filler $fillers {
  lassign $filler name master_name x y orient
  set master [$db findMaster $master_name]
  set right [expr {$x + [$master getWidth]}]
  set top [expr {$y + [$master getHeight]}]
  set free 1
  foreach inst $cells {
    set box [$inst getBBox]
    if {[$box xMin] < $right && [$box xMax] > $x && [$box yMin] < $top && [$box yMax] > $y} {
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
puts "eco ring: [llength $fillers] fillers in the start, $kept kept"
filler_placement -prefix ECO_RING_FILLER_ $::env(FILL_CELLS)
global_connect

extracted $::env(RESULTS_DIR)/5_6_eco_ring_reset.spef
set setup [worst_slack -max]
set hold_slack [worst_slack -min]
puts [format "eco ring: after, worst setup %.1f ps, worst hold %.1f ps" $setup $hold_slack]
path_slacks "after, into the leaf's sinks" -to $leaf_cells
path_slacks "after, out of the leaf's sinks" -from $leaf_cells
path_slacks "after, through the strobe" -from [get_cells [$acknowledge getName]] -through [get_pins ${prefix}_strobe/Y]
path_slacks "after, hold into the strobe" -from [get_cells $hold_name] -through [get_pins ${prefix}_strobe/Y]
path_slacks "after, core reset into the hold" -to [get_cells $hold_name]
path_slacks "after, synchronizer" -from [get_cells $meta_name] -to [get_cells $released_name]
path_slacks "after, scan hop in" -from [get_cells [$hop getName]] -to [get_cells $meta_name]
path_slacks "after, scan hop out" -from [get_cells $hold_name] -to [get_cells [$successor_inst getName]]
report_checks -through [get_pins ${prefix}_*/Y] -path_delay min_max -format end -group_path_count 5
if {[file exists $drc] && [file size $drc] > 0} {
  fail "the router left violations, see $drc"
}
if {$setup < 0 || $hold_slack < 0} {
  fail "the top misses its timing after the change"
}
write_db $::env(RESULTS_DIR)/5_route.odb
puts "eco ring: done"
