# QR lane partition: implementation settings for sign-off
include = ["signoff/qr_lane.limits.toml", "signoff/qr_lane_shared.toml"]
design = "designs/qr_lane.json"

[vars]
func_sdc = "constraints/qr_lane_func.sdc"
shift_sdc = "constraints/qr_lane_shift.sdc"

[files]
synth = "build/synth/qr_lane/qr_lane.v"
def = "build/qr_lane/final.def"
gds = "build/qr_lane/final.gds"

# load and result buses
# Every lane port is registered behind its pin, and the top drives ld_ from a
# register in the adjacent channel or the centre column and takes res_ into a
# register there. Half the period on each side holds for all four placements.
[[timing.port]]
name = ["ld_*", "res_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

# scan ports in the functional mode
# They carry nothing while scan_en is held low; they get the bus budget so
# that every port of the lane has one.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

