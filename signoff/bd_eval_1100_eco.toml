include = ["signoff/bd_eval_1100.limits.toml", "signoff/bd_eval_shared.toml"]
name = "bd_eval_1100_eco"
design = "designs/bd_eval_1100_eco.json"

# The rate floor revision of the 1.1 GHz top: release 1.4's 1.1 GHz top with
# the rate floor, on the patched copy of the sources (make floor-sources), with
# the 1.1 GHz constraints, lane and settings.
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
