include = ["signoff/bd_eval.limits.toml", "signoff/bd_eval_shared.toml"]
design = "design.json"

# The lane's abstract and timing views are written by the top's flow from the
# lane's own layout, one corner a session; its GDS is the lane's own.
[vars]
lane_views = "build/bd_eval/lane_views"
lane_gds = "build/qr_lane/final.gds"
lane_report = "build/signoff/qr_lane/report.json"
func_sdc = "constraints/bd_eval_func.sdc"
shift_sdc = "constraints/bd_eval_shift.sdc"

[files]
synth = "build/bd_eval/synth/bd_eval.v"
def = "build/bd_eval/final.def"
gds = "build/bd_eval/final.gds"
