# QR lane partition, 1.1 GHz speed grade: implementation settings for sign-off
include = ["signoff/qr_lane_1100.limits.toml", "signoff/qr_lane_shared.toml"]
design = "designs/qr_lane_1100.json"

[vars]
func_sdc = "constraints/qr_lane_1100_func.sdc"
shift_sdc = "constraints/qr_lane_1100_shift.sdc"

[files]
synth = "build/synth/qr_lane_1100/qr_lane.v"
def = "build/qr_lane_1100/final.def"
gds = "build/qr_lane_1100/final.gds"

# load and result buses
# Every lane port is registered behind its pin, as in the 1.0 GHz lane. Half
# the 909 ps period, rounded down, on each side holds for all four placements
# (the speed grade's plan, "Lane port budgets").
[[timing.port]]
name = ["ld_*", "res_*"]
modes = ["func"]
input_ns = [0.0, 0.454]
output_ns = [0.0, 0.454]

# scan ports in the functional mode, with the bus budget
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.454]
output_ns = [0.0, 0.454]
