# Flat timing of bd_eval with its four lanes linked as their own netlist, one corner a session

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set lanes $::env(FLAT_LANES)
set margin 30.0
if {$mode ni {estimate final}} {
  error "FLAT_MODE must be estimate or final, not $mode"
}

# parasitics
# The final run reads each level's extracted SPEF and refuses to start
# without them. The estimate reads what it is given, placement estimates or
# nothing at all.
# With an edge SPEF, the lane SPEF holds every lane's own nets under their
# flat names and the edge SPEF each net that crosses a lane's edge, joined
# from both levels. Without one, the lane SPEF is the lane's own and is read
# once under each lane, which leaves the crossing nets without wires.
set top_spef [expr {[info exists ::env(FLAT_TOP_SPEF)] ? [string trim $::env(FLAT_TOP_SPEF)] : ""}]
set lane_spef [expr {[info exists ::env(FLAT_LANE_SPEF)] ? [string trim $::env(FLAT_LANE_SPEF)] : ""}]
set edge_spef [expr {[info exists ::env(FLAT_EDGE_SPEF)] ? [string trim $::env(FLAT_EDGE_SPEF)] : ""}]
set edge_pins [expr {[info exists ::env(FLAT_EDGE_PINS)] ? [string trim $::env(FLAT_EDGE_PINS)] : ""}]
if {$mode eq "final" && ($edge_spef eq "" || ![file readable $edge_spef])} {
  error "final flat timing needs the joined SPEF of the nets that cross a lane's edge, and '$edge_spef' cannot be read"
}
if {$edge_spef ne "" && ($edge_pins eq "" || ![file readable $edge_pins])} {
  error "the joined SPEF needs its table of lane pins, and '$edge_pins' cannot be read"
}
foreach spef [list $top_spef $lane_spef $edge_spef] {
  if {$mode eq "final" && ($spef eq "" || ![file readable $spef])} {
    error "final flat timing needs both levels' extracted SPEF, and '$spef' cannot be read"
  }
  if {$spef ne "" && ![file readable $spef]} {
    error "cannot read SPEF $spef"
  }
}

# design
foreach lef $::env(FLAT_LEFS) {
  read_lef $lef
}
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}

# A joined net is annotated only where the levels are linked flat: linked
# with their hierarchy, the timer keeps a crossing net's parasitics apart
# from the net that its driver sees. The lane pins are then found through
# the table that came with the joined SPEF.
if {$edge_spef ne ""} {
  link_design bd_eval
} else {
  link_design -hier bd_eval
}

# parasitics
# They are read ahead of the constraints, as in sign-off, because the port
# references are measured while the constraints are read.
if {$top_spef ne ""} {
  read_spef $top_spef
}
if {$lane_spef ne "" && $edge_spef ne ""} {
  read_spef $lane_spef
} elseif {$lane_spef ne ""} {
  foreach lane $lanes {
    read_spef -path $lane $lane_spef
  }
}
if {$edge_spef ne ""} {
  read_spef $edge_spef
}

# drivers without wires
# A driver whose net no SPEF annotates is timed with its pin loads alone. The
# extraction writes no wires for an output that reaches no other pin (the
# unused carry outputs of the adders, the spare cells), so those are counted
# apart. The final run stops on any other, before the constraints, since no
# figure after it would hold.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set found {}
set drivers {unannotated {} partial {}}
set section ""
foreach line [split $text \n] {
  if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
    set section unannotated
    dict set found $section $count
  } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
    set section partial
    dict set found $section $count
  } elseif {[regexp {^ (\S+)\s*$} $line -> name] && $section ne ""} {
    dict lappend drivers $section $name
  } elseif {![regexp {^(  \S+)?\s*$} $line]} {
    error "unparsed line in the parasitic annotation report: $line"
  }
}
foreach section {unannotated partial} {
  if {![dict exists $found $section] || [dict get $found $section] != [llength [dict get $drivers $section]]} {
    error "the parasitic annotation report lists other than it counts: $text"
  }
}
set idle 0
set missing {}
foreach name [dict get $drivers unannotated] {
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 1 && [llength [get_ports -quiet $name]] == 0} {
    set net [$pin net]
    if {$net eq "NULL" || ([llength [get_pins -of_objects $net]] == 1 && [llength [get_ports -quiet [get_full_name $net]]] == 0)} {
      incr idle
      continue
    }
  }
  lappend missing $name
}
set missing [concat $missing [dict get $drivers partial]]
puts [format "%s parasitics: %d drivers unannotated, %d partially annotated, %d that drive no other pin left out" \
        $corner [expr {[llength $missing] - [llength [dict get $drivers partial]]}] [llength [dict get $drivers partial]] $idle]
if {$mode eq "final" && [llength $missing] > 0} {
  foreach name [lrange $missing 0 19] {
    puts "MISS flat timing: $corner driver $name has no extracted wires"
  }
  puts "FAIL flat timing $corner: [llength $missing] drivers without extracted wires"
  exit 1
}

# port reference of the top
# The top's port budgets count from the register nearest the mean clock
# arrival. The helper that the constraints call takes that mean over every
# register in the session, and linked flat four in five of them are the lanes',
# which are clocked earlier than the top's at SS. The top's own sign-off counts
# from the top's registers alone, so once the constraints have sourced the
# helper, its at_mean_arrival is replaced by one over those. Macros and clock
# gates are no sinks of the tree.
proc top_reference {clock} {
  if {!$::clock_tree_built} {
    return [list -clock $clock]
  }
  set_propagated_clock [all_clocks]
  set times {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {[lsearch -exact $::lanes [lindex [split $name /] 0]] >= 0} {
      continue
    }
    set instance [$pin instance]
    if {[[[sta::sta_to_db_inst $instance] getMaster] isBlock]} {
      continue
    }
    set gate 0
    foreach output [get_pins -of_objects $instance -filter "direction == output"] {
      set gate [expr {$gate || [sta::is_clock $output]}]
    }
    if {$gate} {
      continue
    }
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      error "no rising $clock arrival at $name"
    }
    dict set times $name [list $pin [expr {($early + $late) / 2.0}]]
  }
  if {[dict size $times] == 0} {
    error "no register of the top is clocked by $clock"
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap entry [dict values $times] {lindex $entry 1}]] / double([dict size $times])}]
  set nearest ""
  foreach name [lsort [dict keys $times]] {
    set off [expr {abs([lindex [dict get $times $name] 1] - $mean)}]
    if {$nearest eq "" || $off < $best} {
      set nearest $name
      set best $off
    }
  }
  lassign [dict get $times $nearest] pin time
  puts [format "%s reference %s: mean of %d top registers %.1f ps, %s at %.1f ps" \
          $::corner $clock [dict size $times] $mean $nearest $time]
  return [list -clock $clock -reference_pin $pin]
}

proc take_reference {command code result operation} {
  if {[string match /opt/signoff/* [lindex $command end]]} {
    proc ::at_mean_arrival {clock} {
      top_reference $clock
    }
  }
}

# constraints
# The final run reads them as sign-off does on a built tree.
set ::clock_tree_built [expr {$mode eq "final"}]
trace add execution source leave take_reference
read_sdc $::env(FLAT_SDC)
trace remove execution source leave take_reference
if {$mode eq "final"} {
  set_propagated_clock [all_clocks]
}

if {$mode eq "estimate"} {
  set parasitics [expr {$top_spef ne "" ? "parasitics estimated from placement" : "no parasitics"}]
  puts "ESTIMATE: layouts read from their DEFs, ideal clocks, $parasitics; not a sign-off figure"
}

# lane port budgets, from the lane's own constraints
# Each budget is the arrival that the driving side may take at the lane pin,
# counted from the mean clock arrival at the lane's registers: the input delay
# for a lane input, and the period less setup uncertainty and output delay for
# a lane output (for hold, the minimum input delay, and the hold uncertainty
# less the minimum output delay).
# The constraints are run in an interpreter of their own, whose SDC commands
# only note the clock and the port delays, so that variables and files that
# they read are followed as in a timing run.
set reader [interp create]
$reader hide source
foreach name {create_clock set_clock_uncertainty set_input_delay set_output_delay get_ports at_mean_arrival source} {
  $reader alias $name sdc_note $name
}
$reader eval {proc unknown {args} {return ""}}
set period ""
set uncertainty {}
set budgets {}

proc sdc_note {command args} {
  global reader period uncertainty budgets
  switch $command {
    get_ports {
      return [lindex $args end]
    }
    at_mean_arrival {
      return [list -clock [lindex $args 0]]
    }
    source {
      set file [lindex $args end]
      if {[string match /opt/signoff/* $file]} {
        return
      }
      return [$reader invokehidden source $file]
    }
    create_clock {
      set period [dict get [lrange $args 0 end-1] -period]
    }
    set_clock_uncertainty {
      dict set uncertainty [string range [lindex $args 0] 1 end] [lindex $args 1]
    }
    default {
      set direction [expr {$command eq "set_input_delay" ? "input" : "output"}]
      foreach side {max min} {
        set at [lsearch -exact $args -$side]
        if {$at >= 0} {
          foreach port [lindex $args end] {
            dict set budgets $port $direction $side [lindex $args [expr {$at + 1}]]
          }
        }
      }
    }
  }
  return ""
}

$reader eval [list source $::env(FLAT_LANE_SDC)]
interp delete $reader
if {$period eq "" || ![dict exists $uncertainty setup] || ![dict exists $uncertainty hold]} {
  error "no period or uncertainty in $::env(FLAT_LANE_SDC)"
}

proc budget {budgets port side period uncertainty} {
  dict for {pattern entry} $budgets {
    if {[string match [string map {\[ \\\[ \] \\\]} $pattern] $port]} {
      if {![dict exists $entry input $side] && ![dict exists $entry output $side]} {
        continue
      }
      if {[dict exists $entry input $side]} {
        return [list input [dict get $entry input $side]]
      }
      set delay [dict get $entry output $side]
      if {$side eq "max"} {
        return [list output [expr {$period - [dict get $uncertainty setup] - $delay}]]
      }
      return [list output [expr {[dict get $uncertainty hold] - $delay}]]
    }
  }
  error "lane port $port has no $side budget in the lane's constraints"
}

# worst register-to-register path through a pin
# The raw reset also reaches the lanes' ld_ready and res_valid gates, so a path
# from a port is passed over for the next worst one.
proc boundary_path {pin side} {
  foreach count {1 8} {
    foreach end [find_timing_paths -through $pin -path_delay $side -group_path_count $count -endpoint_path_count $count] {
      set start [get_full_name [get_property $end startpoint]]
      set stop [get_full_name [get_property $end endpoint]]
      if {[string first / $start] > 0 && [string first / $stop] > 0} {
        return $end
      }
    }
  }
  return ""
}

# flat slack
set results {}
foreach {side name} {max setup min hold} {
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  puts [format "%s %s: WNS %.1f ps, TNS %.1f ps" $corner $name $worst $total]
  dict set results $name $worst
}

# boundary paths
# For every lane pin, the worst path through it is split at the pin. The
# driving side is judged by its arrival at the pin against the budget, the
# receiving side by the slack that it would have if the signal arrived exactly
# on budget. Either may be at most 30 ps worse. The reference is the mean
# clock arrival at the lane's input port registers, which capture the input
# paths; the lane's own sign-off holds every port register within 30 ps of
# its mean.
set ports {ld_valid ld_last ld_data res_ready ld_ready res_valid res_data}

# lane pins of a port class, each with the pins that a path through it must
# pass: the lane pin itself, or where the levels are linked flat, the pins
# that receive the signal beyond the lane's edge
proc lane_pins {lane port} {
  global edge_pins lanes
  set found {}
  if {$edge_pins eq ""} {
    foreach pin [get_pins $lane/$port*] {
      set port_name [string range [get_full_name $pin] [string length $lane/] end]
      if {[regexp "^${port}(\\\[\\d+\\\])?\$" $port_name]} {
        lappend found [list $port_name $pin]
      }
    }
    return $found
  }
  set file [open $edge_pins]
  set rows [split [string trim [read $file]] \n]
  close $file
  foreach row $rows {
    if {[llength [split $row \t]] != 4} {
      error "$edge_pins: unparsed line: $row"
    }
    lassign [split $row \t] instance port_name direction net_name
    if {$instance ne $lane || ![regexp "^${port}(\\\[\\d+\\\])?\$" $port_name]} {
      continue
    }
    set net [get_nets -quiet $net_name]
    if {[llength $net] != 1} {
      error "$edge_pins: net $net_name at $lane/$port_name is not in the design"
    }
    set receivers {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set inside [string match $lane/* [get_full_name $pin]]
      set other [lsearch -exact $lanes [lindex [split [get_full_name $pin] /] 0]]
      if {($direction eq "input" && $inside) || ($direction eq "output" && !$inside && $other < 0)} {
        lappend receivers $pin
      }
    }
    if {[llength $receivers] == 0} {
      error "net $net_name at $lane/$port_name has no receiving pin beyond the lane's edge"
    }
    lappend found [list $port_name $receivers]
  }
  return $found
}
set boundary_sides [dict filter {max setup min hold} key {*}$::env(FLAT_BOUNDARY)]
set misses {}
set judged 0
foreach lane $lanes {
  foreach {side name} $boundary_sides {
    set entries {}
    set latencies {}
    foreach port $ports {
      foreach entry [lane_pins $lane $port] {
        lassign $entry port_name pin
        lassign [budget $budgets $port_name $side $period $uncertainty] direction allowed
        set end [boundary_path $pin $side]
        if {$end eq ""} {
          lappend misses "$corner $name $lane/$port_name: no register-to-register path through the lane pin"
          continue
        }

        # The net that crosses the pin counts to the driving side, so the pin
        # is taken at the first cell input of the receiving level.
        set points {}
        foreach point [get_property $end points] {
          lappend points [list [get_full_name [get_property $point pin]] [get_property $point arrival]]
        }
        set inside [lsearch -all -glob -index 0 $points $lane/*]
        set crossing 0
        if {[llength $inside] > 0 && $direction eq "input"} {
          set index [lindex $inside 0]
          set crossing [expr {$index > 0}]
        } elseif {[llength $inside] > 0} {
          set index [expr {[lindex $inside end] + 1}]
          set crossing [expr {[lindex $inside 0] == 0 && $index < [llength $points]}]
        }
        if {!$crossing} {
          lappend misses "$corner $name $lane/$port_name: the worst path does not cross the lane's edge"
          continue
        }
        set arrival [lindex $points $index 1]
        if {$direction eq "input"} {
          lappend latencies [sta::time_sta_ui [$end target_clk_delay]]
        }
        lappend entries [list $port_name $direction $allowed $arrival [get_property $end slack] \
                           [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
      }
    }
    if {[llength $latencies] == 0} {
      lappend misses "$corner $name $lane: no boundary path into the lane found"
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$latencies] / double([llength $latencies])}]

    set worst_driver {-1e9 ""}
    set worst_receiver {-1e9 ""}
    set worst_slack {input {1e9 ""} output {1e9 ""}}
    foreach entry $entries {
      lassign $entry port_name direction allowed arrival slack start end
      if {$slack < [lindex [dict get $worst_slack $direction] 0]} {
        dict set worst_slack $direction [list $slack $port_name]
      }
      if {$side eq "max"} {
        set driver [expr {$arrival - $mean - $allowed}]
      } else {
        set driver [expr {$allowed - ($arrival - $mean)}]
      }
      set receiver [expr {-$slack - $driver}]
      set driving [expr {$direction eq "input" ? "top" : "lane"}]
      set receiving [expr {$direction eq "input" ? "lane" : "top"}]
      incr judged
      if {$driver > $margin} {
        lappend misses [format "%s %s %s/%s: %s side %.1f ps over its budget (%s to %s)" \
                          $corner $name $lane $port_name $driving $driver $start $end]
      }
      if {$receiver > $margin} {
        lappend misses [format "%s %s %s/%s: %s side %.1f ps over its budget (%s to %s)" \
                          $corner $name $lane $port_name $receiving $receiver $start $end]
      }
      if {$driver > [lindex $worst_driver 0]} {
        set worst_driver [list $driver $port_name]
      }
      if {$receiver > [lindex $worst_receiver 0]} {
        set worst_receiver [list $receiver $port_name]
      }
    }
    puts [format "%s %s %s: %d pins, mean input register clock %.1f ps, worst driving side %+.1f ps (%s), worst receiving side %+.1f ps (%s) against budget" \
            $corner $name $lane [llength $entries] $mean {*}$worst_driver {*}$worst_receiver]
    puts [format "%s %s %s: worst register-to-register slack into the lane %+.1f ps (%s), out of the lane %+.1f ps (%s)" \
            $corner $name $lane {*}[dict get $worst_slack input] {*}[dict get $worst_slack output]]
  }
}

# flat slack is judged once the layouts are final
if {$mode eq "final"} {
  if {[dict get $results setup] < 0} {
    lappend misses [format "%s setup: flat WNS %.1f ps" $corner [dict get $results setup]]
  }
  if {[dict get $results hold] < 0} {
    lappend misses [format "%s hold: flat WNS %.1f ps" $corner [dict get $results hold]]
  }
}

foreach miss $misses {
  puts "MISS flat timing: $miss"
}
set label [expr {$mode eq "estimate" ? " (estimate)" : ""}]
if {[llength $misses] > 0} {
  puts "FAIL flat timing $corner$label: $judged boundary checks, [llength $misses] misses"
  exit 1
}
puts "PASS flat timing $corner$label: $judged boundary checks, 0 misses"
