# Setup endpoints of a routed level at SS, and the full path of each one below a slack limit

set limit $::env(PLAN_LIMIT_PS)
set block_spefs [expr {[info exists ::env(PLAN_BLOCK_SPEFS)] ? $::env(PLAN_BLOCK_SPEFS) : ""}]
set inputs [concat $::env(PLAN_LIBS) $::env(PLAN_NETLISTS) $::env(PLAN_SPEF) $::env(PLAN_SDC)]
foreach {instance spef} $block_spefs {
  lappend inputs $spef
}
foreach file $inputs {
  if {![file readable $file]} {
    puts "FAIL path classes: cannot read $file"
    exit 2
  }
}

foreach lib $::env(PLAN_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(PLAN_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(PLAN_DESIGN)

# The layout is routed, so the constraints are read on a built tree.
set ::clock_tree_built 1
read_sdc $::env(PLAN_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(PLAN_SPEF)

# A flat run links the lanes' own netlists, so each placement reads the
# lane's parasitics under its instance name.
foreach {instance spef} $block_spefs {
  read_spef -path $instance $spef
}

report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -format end \
  > $::env(PLAN_ENDPOINTS)
report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $limit \
  -fields {input_pin} > $::env(PLAN_PATHS)
puts [format "path classes: %s, worst setup slack %.1f ps" $::env(PLAN_DESIGN) [worst_slack -max]]
