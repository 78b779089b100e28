# Slack figures that the written constraints must reproduce

# Worst setup and hold slack at each corner, and the worst of the three at
# every port, one figure a line.
proc handoff_figures {corners} {
  set figures {}
  foreach corner $corners {
    lappend figures [list $corner setup [worst_slack -max -corner $corner]]
    lappend figures [list $corner hold [worst_slack -min -corner $corner]]
  }
  foreach port [concat [all_inputs] [all_outputs]] {
    lappend figures [list [get_full_name $port] setup [get_property $port slack_max]]
    lappend figures [list [get_full_name $port] hold [get_property $port slack_min]]
  }
  return [lsort -unique $figures]
}
