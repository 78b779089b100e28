include = ["signoff/bd_eval_1100.limits.toml", "signoff/bd_eval_shared.toml"]
name = "bd_eval_1100"
design = "designs/bd_eval_1100.json"

# The 1.1 GHz speed grade of the top: release 1.3's function laid out again at
# 909 ps around the 1.1 GHz lane, whose views the top's flow writes from that
# lane's own layout, one corner a session.
[vars]
lane_views = "build/bd_eval_1100/lane_views"
lane_gds = "build/qr_lane_1100/final.gds"
lane_report = "build/signoff/qr_lane_1100/report.json"
func_sdc = "constraints/bd_eval_1100_func.sdc"
shift_sdc = "constraints/bd_eval_1100_shift.sdc"

[files]
synth = "build/bd_eval_1100/synth/bd_eval.v"
def = "build/bd_eval_1100/final.def"
gds = "build/bd_eval_1100/final.gds"

# The chip takes either speed grade in the same place, so the die, its pins
# and their order must be release 1.3's. The cells and the clock tree are laid
# out afresh, around the 1.1 GHz lane with release 1.3's lane pins.
[frozen]
start = "build/bd_eval_eco/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "a drop-in replacement for release 1.3's top: the same outline, ports, pin shapes and pin order, so that the chip can take either part"
