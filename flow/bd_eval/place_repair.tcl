# Setup repair on placement parasitics, with the channel fences kept

# In place of the stock post-placement step, whose legalization would push new
# repeaters out of the channel fences: repair, let the repeaters join the
# fences, then legalize.
source $::env(BD_FLOW)/dont_use.tcl
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
source $::env(BD_FLOW)/channel_join.tcl
detailed_placement
optimize_mirroring
utl::info FLW 12 "Placement violations [check_placement -verbose]."
estimate_parasitics -placement
report_worst_slack -max
report_tns
