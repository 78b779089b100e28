# Paths through the lane pins, timed on the lane's view or flat, one corner a session

set mode $::env(LANE_VIEW_MODE)
set corner $::env(LANE_VIEW_CORNER)
set lanes $::env(LANE_VIEW_LANES)
set out_file $::env(LANE_VIEW_OUT)
if {$mode ni {view flat joined}} {
  error "LANE_VIEW_MODE must be view, flat or joined, not $mode"
}
set inputs [concat $::env(LANE_VIEW_LEFS) $::env(LANE_VIEW_LIBS) $::env(LANE_VIEW_NETLISTS) $::env(LANE_VIEW_SDC) \
              $::env(LANE_VIEW_TOP_SPEF)]
if {$mode ne "view"} {
  lappend inputs $::env(LANE_VIEW_LANE_SPEF) $::env(LANE_VIEW_ENDS)
}
if {$mode eq "joined"} {
  lappend inputs $::env(LANE_VIEW_EDGE_SPEF)
}
foreach file $inputs {
  if {![file readable $file]} {
    error "cannot read $file"
  }
}

# design
foreach lef $::env(LANE_VIEW_LEFS) {
  read_lef $lef
}
foreach lib $::env(LANE_VIEW_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(LANE_VIEW_NETLISTS) {
  read_verilog $netlist
}
if {$mode eq "flat"} {
  link_design -hier bd_eval
} else {
  link_design bd_eval
}

# constraints and parasitics as sign-off reads them, on a built tree
set ::clock_tree_built 1
read_sdc $::env(LANE_VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(LANE_VIEW_TOP_SPEF)

# The flat session reads the parasitics as the flat timing check does, each
# lane's under its instance. No net that crosses a lane's edge gets its wires
# that way, since each level's SPEF holds only its own part of such a net.
# The joined session links the levels flat and reads the lanes' nets by their
# flat names, with the nets across each edge joined (lane_edge_spef.py).
if {$mode eq "flat"} {
  foreach lane $lanes {
    read_spef -path $lane $::env(LANE_VIEW_LANE_SPEF)
  }
} elseif {$mode eq "joined"} {
  read_spef $::env(LANE_VIEW_LANE_SPEF)
  read_spef $::env(LANE_VIEW_EDGE_SPEF)
}
report_parasitic_annotation
foreach {side name} {max setup min hold} {
  puts [format "%s %s %s: WNS %.1f ps" $mode $corner $name [worst_slack -$side]]
}

# The flat sessions time each pin between the ends that the view session
# found, so that both figures belong to the same path.
set columns {mode corner side lane port direction net start end launch_clock capture_clock margin crossing arrival
  required slack}
set ends [dict create]
if {$mode ne "view"} {
  set file [open $::env(LANE_VIEW_ENDS)]
  if {[gets $file] ne [join $columns \t]} {
    error "$::env(LANE_VIEW_ENDS) has no header line"
  }
  while {[gets $file line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != [llength $columns] || [lindex $fields 0] ne "view" || [lindex $fields 1] ne $corner} {
      error "unparsed line in $::env(LANE_VIEW_ENDS): $line"
    }
    lassign $fields - - side lane port direction net start end
    dict set ends $side $lane/$port [list $direction $net $start $end]
  }
  close $file
}

proc ps {value} {
  format %.2f [sta::time_sta_ui $value]
}

# worst register-to-register path through a lane pin
# The raw reset reaches the lanes' ld_ready and res_valid gates too, so a
# path from a port is passed over for the next one.
proc lane_path {pin side} {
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

# the same path in a flat session
# Linked flat, a lane has no pins, so the path is held to the lane's own
# cells on the net that crossed its pin in the view session.
proc flat_path {mode lane port direction net start stop side} {
  if {$mode eq "flat"} {
    set through [get_pins $lane/$port]
  } else {
    set through {}
    foreach pin [get_pins -of_objects [get_nets $net]] {
      if {[string match $lane/* [get_full_name $pin]]} {
        lappend through $pin
      }
    }
    if {[llength $through] == 0} {
      error "net $net reaches no cell of $lane"
    }
  }
  if {$direction eq "output"} {
    set between [list -through $through -to [get_pins $stop]]
  } else {
    set between [list -from [get_pins $start] -through $through]
  }
  foreach count {1 8} {
    foreach end [find_timing_paths {*}$between -path_delay $side -group_path_count $count -endpoint_path_count $count] {
      if {[string first / [get_full_name [get_property $end startpoint]]] > 0} {
        return $end
      }
    }
  }
  return ""
}

# arrival where the path crosses the lane's edge, taken on the receiving side
proc crossing {end lane direction} {
  set points {}
  foreach point [get_property $end points] {
    lappend points [list [get_full_name [get_property $point pin]] [get_property $point arrival]]
  }
  set inside [lsearch -all -glob -index 0 $points $lane/*]
  if {[llength $inside] == 0} {
    error "path to [get_full_name [get_property $end endpoint]] does not touch $lane"
  }
  if {$direction eq "input"} {
    set index [lindex $inside 0]
  } else {
    set index [expr {[lindex $inside end] + 1}]
  }
  if {$index == 0 || $index >= [llength $points]} {
    error "path to [get_full_name [get_property $end endpoint]] does not cross the edge of $lane"
  }
  format %.2f [lindex $points $index 1]
}

set out [open $out_file w]
puts $out [join $columns \t]
set ports {ld_valid ld_last ld_data res_ready ld_ready res_valid res_data}
set count 0
foreach side {max min} {
  foreach lane $lanes {
    if {$mode eq "view"} {
      set names {}
      foreach port $ports {
        foreach pin [get_pins $lane/$port*] {
          set name [string range [get_full_name $pin] [string length $lane/] end]
          if {[regexp "^${port}(\\\[\\d+\\\])?\$" $name]} {
            lappend names $name
          }
        }
      }
    } else {
      set names [lsort -dictionary [lmap key [dict keys [dict get $ends $side]] {
        if {![string match $lane/* $key]} continue
        string range $key [string length $lane/] end
      }]]
    }
    if {[llength $names] == 0} {
      error "$mode $corner $side: no pin of $lane to time"
    }

    foreach port $names {
      if {$mode eq "view"} {
        set pin [get_pins $lane/$port]
        set direction [expr {[regexp {^(ld_ready|res_valid|res_data)} $port] ? "output" : "input"}]
        set net [get_full_name [get_nets -of_objects $pin]]
        set end [lane_path $pin $side]
      } else {
        lassign [dict get $ends $side $lane/$port] direction net start stop
        set end [flat_path $mode $lane $port $direction $net $start $stop $side]
      }
      if {$end eq ""} {
        error "$mode $corner $side: no register-to-register path through $lane/$port"
      }
      puts $out [join [list $mode $corner $side $lane $port $direction $net \
                         [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] \
                         [ps [$end source_clk_latency]] [ps [$end target_clk_delay]] [ps [$end margin]] \
                         [crossing $end $lane $direction] [ps [$end data_arrival_time]] \
                         [ps [$end data_required_time]] [format %.2f [get_property $end slack]]] \t]
      incr count
    }
  }
}
close $out
puts "lane view timing $mode $corner: $count paths written to $out_file"
