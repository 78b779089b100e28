# QR lane partition: implementation settings for sign-off
include = "signoff/qr_lane.limits.toml"
design = "designs/qr_lane.json"

# modes
[[mode]]
name = "func"
sdc = ["constraints/qr_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qr_lane_shift.sdc"]

# register files, with the project's model of the kit's view
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[files]
synth = "build/synth/qr_lane/qr_lane.v"
def = "build/qr_lane/final.def"
gds = "build/qr_lane/final.gds"

# scan, added in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched into eight chains after global placement"

# raw reset
# Only the functional mode is searched for crossings, since the shift mode
# does nothing but shift the chains; there the test-mode bypass drives the
# synchronous reset from core_rst_n directly, which is its purpose.
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "raw asynchronous reset of the core domain, synchronized in the lane by its own two-stage synchronizer"

# drivers and loads, every port and mode
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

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

# scan shift: every port at 40% of the 10 ns shift period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
