# Slack of every timed endpoint of a routed top, from a sign-off run's netlist and parasitics, one corner a session

set corner $::env(SLACKS_CORNER)
set check [expr {$corner eq "SS" ? "max" : "min"}]
foreach file [concat $::env(SLACKS_LIBS) $::env(SLACKS_NETLIST) $::env(SLACKS_SPEF) $::env(SLACKS_SDC)] {
  if {![file readable $file]} {
    puts "FAIL endpoint slacks: cannot read $file"
    exit 2
  }
}

foreach lib $::env(SLACKS_LIBS) {
  read_liberty $lib
}
read_verilog $::env(SLACKS_NETLIST)
link_design bd_eval

# The layout is routed, so the constraints are read on a built tree.
set ::clock_tree_built 1
read_sdc $::env(SLACKS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SLACKS_SPEF)

report_checks -path_delay $check -group_path_count 100000 -endpoint_path_count 1 -format end \
  > $::env(SLACKS_TABLE)
puts [format "endpoint slacks: %s %s, worst %.1f ps" $corner $check [worst_slack -$check]]
