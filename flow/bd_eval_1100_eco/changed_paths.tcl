# Paths that the rate floor ECO changes, from a sign-off run's netlist and parasitics, one corner a session

set corner $::env(PATHS_CORNER)
set check [expr {$corner eq "SS" ? "max" : "min"}]
foreach file [concat $::env(PATHS_LIBS) $::env(PATHS_NETLIST) $::env(PATHS_SPEF) $::env(PATHS_SDC)] {
  if {![file readable $file]} {
    puts "FAIL changed paths: cannot read $file"
    exit 2
  }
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

# engine_dup and engine_value[23:14] to the 384 lane rate registers
set sources [get_cells -quiet {u_rate.engine_dup$_DFFE_PP_}]
for {set bit 14} {$bit < 24} {incr bit} {
  lappend sources {*}[get_cells -quiet "u_rate.u_engine.value\\\[$bit\\\]\$_DFFE_PP_"]
}
set ends [get_pins -quiet {u_rate.g_lane*lane_rates*/D}]
if {[llength $sources] != 11 || [llength $ends] != 384} {
  puts "FAIL changed paths: [llength $sources] of 11 start registers and [llength $ends] of 384 rate registers found"
  exit 2
}

set worst {}
foreach source $sources {
  set path [find_timing_paths -from $source -to $ends -path_delay $check]
  if {$path eq ""} {
    puts "FAIL changed paths: no $check path from [get_full_name $source]"
    exit 2
  }
  set slack [get_property $path slack]
  puts [format "changed paths: %s %s from %s %.1f ps" $corner $check [get_full_name $source] $slack]
  if {$worst eq "" || $slack < [lindex $worst 1]} {
    set worst [list $source $slack]
  }
}
report_checks -from [lindex $worst 0] -to $ends -path_delay $check -fields {cap slew fanout} -digits 1 \
  > $::env(PATHS_REPORT)
puts [format "changed paths: %s %s, worst %.1f ps from %s" $corner $check [lindex $worst 1] \
  [get_full_name [lindex $worst 0]]]
