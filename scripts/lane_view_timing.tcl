# Paths through the lane pins, timed on the lane's view or flat, one corner a session

set mode $::env(LANE_VIEW_MODE)
set corner $::env(LANE_VIEW_CORNER)
set lanes $::env(LANE_VIEW_LANES)
set out_file $::env(LANE_VIEW_OUT)
if {$mode ni {view flat}} {
  error "LANE_VIEW_MODE must be view or flat, not $mode"
}
set inputs [concat $::env(LANE_VIEW_LEFS) $::env(LANE_VIEW_LIBS) $::env(LANE_VIEW_NETLISTS) $::env(LANE_VIEW_SDC) $::env(LANE_VIEW_TOP_SPEF)]
if {$mode eq "flat"} {
  lappend inputs $::env(LANE_VIEW_LANE_SPEF) $::env(LANE_VIEW_ENDS)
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
if {$mode eq "flat"} {
  foreach lane $lanes {
    read_spef -path $lane $::env(LANE_VIEW_LANE_SPEF)
  }
}

# The flat session times each pin between the ends that the view session
# found, so that both figures belong to the same path.
set ends [dict create]
if {$mode eq "flat"} {
  set file [open $::env(LANE_VIEW_ENDS)]
  gets $file
  while {[gets $file line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 15 || [lindex $fields 0] ne "view"} {
      error "unparsed line in $::env(LANE_VIEW_ENDS): $line"
    }
    lassign $fields - - side lane port direction start end
    dict set ends $side $lane/$port [list $direction $start $end]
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
puts $out [join {mode corner side lane port direction start end launch_clock capture_clock margin crossing arrival required slack} \t]
set ports {ld_valid ld_last ld_data res_ready ld_ready res_valid res_data}
set count 0
foreach side {max min} {
  foreach lane $lanes {
    foreach port $ports {
      foreach pin [get_pins $lane/$port*] {
        set port_name [string range [get_full_name $pin] [string length $lane/] end]
        if {![regexp "^${port}(\\\[\\d+\\\])?\$" $port_name]} {
          continue
        }
        set direction [expr {$port in {ld_ready res_valid res_data} ? "output" : "input"}]
        if {$mode eq "view"} {
          set end [lane_path $pin $side]
        } else {
          if {![dict exists $ends $side $lane/$port_name]} {
            error "the view session has no $side path through $lane/$port_name"
          }
          lassign [dict get $ends $side $lane/$port_name] - start stop
          if {$direction eq "output"} {
            set found [find_timing_paths -through $pin -to [get_pins $stop] -path_delay $side]
          } else {
            set found [find_timing_paths -from [get_pins $start] -through $pin -path_delay $side]
          }
          set end [lindex $found 0]
        }
        if {$end eq ""} {
          error "$mode $corner $side: no register-to-register path through $lane/$port_name"
        }
        puts $out [join [list $mode $corner $side $lane $port_name $direction \
                           [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] \
                           [ps [$end source_clk_latency]] [ps [$end target_clk_delay]] [ps [$end margin]] \
                           [crossing $end $lane $direction] [ps [$end data_arrival_time]] \
                           [ps [$end data_required_time]] [format %.2f [get_property $end slack]]] \t]
        incr count
      }
    }
  }
}
close $out
puts "lane view timing $mode $corner: $count paths written to $out_file"
