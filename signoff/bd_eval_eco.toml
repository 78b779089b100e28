include = ["signoff/bd_eval.limits.toml", "signoff/bd_eval_shared.toml"]
name = "bd_eval_eco"
design = "designs/bd_eval_eco.json"

# The ECO revision of the top: release 1.2's routed top with the repeated code
# added by a functional ECO, with release 1.2's constraints, lane and settings.
[vars]
lane_views = "build/bd_eval/lane_views"
lane_gds = "build/qr_lane/final.gds"
lane_report = "build/signoff/qr_lane/report.json"
func_sdc = "constraints/bd_eval_func.sdc"
shift_sdc = "constraints/bd_eval_shift.sdc"

[files]
synth = "build/bd_eval_eco/synth/bd_eval.v"
def = "build/bd_eval_eco/final.def"
gds = "build/bd_eval_eco/final.gds"

# Only the cells that the new function needs are added, beside the logic they
# join. No cell of release 1.2 moves or goes, and its pins, outline and clock
# tree stand as they were, but for the three registers of the ring's power-up
# mend, which join the ungated core_clk leaf beside the ring's handshake.
[frozen]
start = "build/bd_eval/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_ring.u_regs.u_ring_reset_sync.meta*", "u_ring.u_regs.u_ring_reset_sync.q*", "u_ring.u_regs.ring_start_hold*"]
reason = "a functional ECO on the routed top of release 1.2, which keeps its placement, clock tree, pins and outline; the mend's three new registers are the only new sinks of the tree"

# The ECO's own bounds, derived from the netlist difference in the ECO
# documents: 51 cells added for the repeated code and 7 for the ring's
# power-up mend, none removed, resized or moved; 97 nets of the first patch and
# 12 of the second routed again, and at most 24 and 3 neighbours whose wires
# the router moves (a quarter of each patch's nets).
[[goal]]
figure = "cells_added"
max = 58

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 136
