# Tree mends, port budgets on the built tree, and repair

source $::env(BD_FLOW)/clock_fix.tcl

# port budgets count from the mean clock arrival once the tree is built
set ::clock_tree_built 1
read_sdc $::env(BD_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# setup, then legal places with the channel fences kept
# Hold is left to the repair on global routes: on placement estimates the
# tree's spread read up to 100 ps wider than routed, and hold repair here put
# about 1,400 needless buffers on the channel-estimate inputs.
source $::env(BD_FLOW)/dont_use.tcl
repair_timing -setup -repair_tns 100
source $::env(BD_FLOW)/channel_join.tcl
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
