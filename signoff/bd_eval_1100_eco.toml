include = ["signoff/bd_eval_1100.limits.toml", "signoff/bd_eval_shared.toml"]
name = "bd_eval_1100_eco"
design = "designs/bd_eval_1100_eco.json"

# The rate floor and the ring's power-up mend on the 1.1 GHz top: its routed
# layout with placed spare gates and flops rewired by metal-only ECOs, with its
# constraints, lane and settings.
[vars]
lane_views = "build/bd_eval_1100/lane_views"
lane_gds = "build/qr_lane_1100/final.gds"
lane_report = "build/signoff/qr_lane_1100/report.json"
func_sdc = "constraints/bd_eval_1100_func.sdc"
shift_sdc = "constraints/bd_eval_1100_shift.sdc"

[files]
synth = "build/bd_eval_1100_eco/synth/bd_eval.v"
def = "build/bd_eval_1100_eco/final.def"
gds = "build/bd_eval_1100_eco/final.gds"

# Only metal and via shapes of the changed nets may differ: every cell and fill
# cell stands where it stood, and the supply grid's top layers are untouched.
[frozen]
start = "build/bd_eval_1100/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["M8", "M9"]
reason = "metal-only ECOs on the routed 1.1 GHz top: the spare gates and flops are rewired where they stand, and the grid's M8 and M9 straps stay as released"

# The bounds of both metal-only changes, each derived from its netlist
# difference before its stage first ran (the rate floor in "Rate floor ECO",
# the ring's power-up mend in "Ring power-up mend on the 1.1 GHz top"). The
# frozen check reads a renamed spare flop as one cell removed and one added,
# so the mend's three renamed flops are the only cells added and removed.
# Nothing is resized or moved. Nets routed again: the floor's 27 patch and tie
# nets and the mend's 19 patch nets and at most 14 tie nets, each with as many
# neighbours whose wires the router moves, 54 and 66.
[[goal]]
figure = "cells_added"
max = 3

[[goal]]
figure = "cells_removed"
max = 3

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 120
