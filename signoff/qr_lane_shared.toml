# What both configurations of the lane share: register files, scan, the
# reset crossing, drivers and loads, and the shift mode's port budgets. Each
# configuration names its constraints in [vars] and gives its own bus budgets.

[[mode]]
name = "func"
sdc = ["$func_sdc"]

[[mode]]
name = "shift"
sdc = ["$shift_sdc"]

# register files, with the project's model of the kit's view
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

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

# scan shift: every port at 40% of the 10 ns shift period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
