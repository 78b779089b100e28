# Paths that the spare flop trial changes, from a sign-off run's netlist and parasitics, one corner and mode a session

set corner $::env(PATHS_CORNER)
set mode $::env(PATHS_MODE)
set check [expr {$corner eq "SS" ? "max" : "min"}]
foreach file [concat $::env(PATHS_LIBS) $::env(PATHS_NETLIST) $::env(PATHS_SPEF) $::env(PATHS_SDC)] {
  if {![file readable $file]} {
    puts "FAIL trial paths: cannot read $file"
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

# The objects are those the stage picked (its log): the clock leaf, the
# register before the scan hop and the one after it.
set leaf clknet_leaf_46_core_clk
set held {u_ring.acknowledge_held$_DFF_P_}
set acknowledge {u_ring.u_regs.acknowledge$_DFF_P_}
set first_stage {u_ring.u_acknowledge_sync.meta$_DFF_P_}
set hop_before {u_dispatch.g_load\[0\].u_load.ld_data\[114\]$_DFF_P_}
set hop_after {u_dispatch.g_load\[0\].u_load.ld_data\[90\]$_DFF_P_}

set sinks {}
foreach pin [get_pins -quiet -of_objects [get_nets -quiet $leaf]] {
  if {[get_property $pin direction] eq "input"} {
    set cell [get_cells -of_objects $pin]
    if {[get_full_name $cell] ne $held} {
      lappend sinks $cell
    }
  }
}
foreach name [list $acknowledge $first_stage $hop_before $hop_after] {
  if {[get_cells -quiet $name] eq ""} {
    puts "FAIL trial paths: no register $name"
    exit 2
  }
}
if {[llength $sinks] == 0} {
  puts "FAIL trial paths: the clock leaf $leaf has no sinks"
  exit 2
}
set held_cell [get_cells -quiet $held]

proc worst {args} {
  set slacks [lmap path [find_timing_paths {*}$args -path_delay $::check] {get_property $path slack}]
  expr {[llength $slacks] ? [format %.1f [tcl::mathfunc::min {*}$slacks]] : "none"}
}

proc line {label args} {
  puts [format "trial paths: %s %s %s %s: %s ps" $::mode $::corner $::check $label [worst {*}$args]]
}

line "leaf sinks, into ([llength $sinks])" -to $sinks
line "leaf sinks, out of ([llength $sinks])" -from $sinks
if {$held_cell eq ""} {
  line "acknowledge to first stage" -from [get_cells $acknowledge] -to [get_cells $first_stage]
  line "scan hop" -from [get_cells $hop_before] -to [get_cells $hop_after]
} else {
  line "acknowledge to held" -from [get_cells $acknowledge] -to $held_cell
  line "held to first stage" -from $held_cell -to [get_cells $first_stage]
  line "scan hop into held" -from [get_cells $hop_before] -to $held_cell
  line "scan hop out of held" -from $held_cell -to [get_cells $hop_after]
  report_checks -through [get_pins [list "$held/D" "$held/SI"]] -path_delay $check \
    -fields {cap slew} -digits 1 -group_path_count 4 > $::env(PATHS_REPORT)
}
puts [format "trial paths: %s %s %s worst %.1f ps" $mode $corner $check [expr {$check eq "max" ? [worst_slack -max] : [worst_slack -min]}]]
