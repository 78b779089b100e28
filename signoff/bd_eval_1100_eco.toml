include = ["signoff/bd_eval_1100.limits.toml", "signoff/bd_eval_shared.toml"]
name = "bd_eval_1100_eco"
design = "designs/bd_eval_1100_eco.json"

# The rate floor on the 1.1 GHz top: its routed layout with placed spare gates
# rewired by a metal-only ECO, with its constraints, lane and settings.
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
reason = "a metal-only ECO on the routed 1.1 GHz top: the spare gates are rewired where they stand, and the grid's M8 and M9 straps stay as released"

# The ECO's own bounds, derived from the netlist difference in the ECO
# document before the first run: no cell added, removed, resized or moved; the
# patch's 17 nets and at most 10 tie nets routed again, and as many
# neighbours whose wires the router moves.
[[goal]]
figure = "cells_added"
max = 0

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
max = 54
