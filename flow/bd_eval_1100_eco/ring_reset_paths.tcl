# Paths that the ring's power-up mend changes, from a sign-off run's netlist and parasitics, one corner and mode a session

set corner $::env(PATHS_CORNER)
set mode $::env(PATHS_MODE)
set check [expr {$corner eq "SS" ? "max" : "min"}]
foreach file [concat $::env(PATHS_LIBS) $::env(PATHS_NETLIST) $::env(PATHS_SPEF) $::env(PATHS_SDC) $::env(PATHS_OBJECTS)] {
  if {![file readable $file]} {
    puts "FAIL ring paths: cannot read $file"
    exit 2
  }
}

# the objects that the stage picked
# Names keep the netlist's escapes, so the lines are split by hand.
set leaves {}
set strobe_pins {}
set hops {}
set handle [open $::env(PATHS_OBJECTS)]
while {[gets $handle line] >= 0} {
  set fields [split $line " "]
  switch -- [lindex $fields 0] {
    leaf {lappend leaves [lindex $fields 1]}
    strobe_pin {lappend strobe_pins [lindex $fields 1]}
    hop {lappend hops [lrange $fields 1 3]}
    acknowledge {set acknowledge [lindex $fields 1]}
    core_reset {set core_reset [lindex $fields 1]}
  }
}
close $handle
if {![info exists acknowledge] || ![info exists core_reset] || [llength $leaves] == 0 || [llength $hops] != 3} {
  puts "FAIL ring paths: $::env(PATHS_OBJECTS) lacks the stage's objects"
  exit 2
}

foreach lib $::env(PATHS_LIBS) {
  read_liberty $lib
}
read_verilog $::env(PATHS_NETLIST)
link_design bd_eval
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(PATHS_SPEF)

set flops [lmap hop $hops {lindex $hop 0}]
set sinks {}
foreach leaf $leaves {
  set leaf_sinks {}
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $leaf]] {
    if {[get_property $pin direction] eq "input"} {
      set cell [get_cells -of_objects $pin]
      if {[get_full_name $cell] ni $flops} {
        lappend leaf_sinks $cell
      }
    }
  }
  if {[llength $leaf_sinks] == 0} {
    puts "FAIL ring paths: the clock leaf $leaf has no sinks"
    exit 2
  }
  lappend sinks {*}$leaf_sinks
}
foreach name [concat [list $acknowledge $core_reset] [lmap hop $hops {lindex $hop 1}] [lmap hop $hops {lindex $hop 2}]] {
  if {[get_cells -quiet $name] eq ""} {
    puts "FAIL ring paths: no register $name"
    exit 2
  }
}
foreach name $strobe_pins {
  if {[get_pins -quiet $name] eq ""} {
    puts "FAIL ring paths: no strobe pin $name"
    exit 2
  }
}
set new_cells [get_cells -quiet $flops]
if {[llength $new_cells] != 0 && [llength $new_cells] != 3} {
  puts "FAIL ring paths: [llength $new_cells] of the 3 new registers"
  exit 2
}

proc worst {args} {
  set slacks [lmap path [find_timing_paths {*}$args -path_delay $::check] {get_property $path slack}]
  expr {[llength $slacks] ? [format %.1f [tcl::mathfunc::min {*}$slacks]] : "none"}
}

proc line {label args} {
  puts [format "ring paths: %s %s %s %s: %s ps" $::mode $::corner $::check $label [worst {*}$args]]
}

line "leaf sinks, into ([llength $sinks])" -to $sinks
line "leaf sinks, out of ([llength $sinks])" -from $sinks
line "through the strobe" -through [get_pins $strobe_pins]
line "from the acknowledge" -from [get_cells $acknowledge]
line "from the core reset" -from [get_cells $core_reset]
line "from ring_rst_n" -from [get_ports ring_rst_n]
foreach hop $hops {
  lassign $hop flop before after
  if {[llength $new_cells] == 0} {
    line "scan hop $before to $after" -from [get_cells $before] -to [get_cells $after]
  } else {
    line "scan hop $before to $flop" -from [get_cells $before] -to [get_cells $flop]
    line "scan hop $flop to $after" -from [get_cells $flop] -to [get_cells $after]
    line "into $flop" -to [get_cells $flop]
  }
}
report_checks -through [get_pins $strobe_pins] -path_delay $check -fields {cap slew} -digits 1 > $::env(PATHS_REPORT)
if {[llength $new_cells]} {
  report_checks -to $new_cells -path_delay $check -fields {cap slew} -digits 1 -group_path_count 3 >> $::env(PATHS_REPORT)
}
puts [format "ring paths: %s %s %s worst %.1f ps" $mode $corner $check [expr {$check eq "max" ? [worst_slack -max] : [worst_slack -min]}]]
