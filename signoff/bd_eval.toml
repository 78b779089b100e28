include = "signoff/bd_eval.limits.toml"
design = "design.json"

# The top's decks read the four lanes' layouts too, so its tools get three
# times the time-out of a block.
patience = 3

# The lane's abstract and timing views are written by the top's flow from the
# lane's own layout, one corner a session; its GDS is the lane's own.
[vars]
lane_views = "build/bd_eval/lane_views"

[files]
synth = "build/bd_eval/synth/bd_eval.v"
def = "build/bd_eval/final.def"
gds = "build/bd_eval/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bd_eval_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bd_eval_shift.sdc"]

# scan ports in functional mode, where scan_en is held low: a nominal outside
# delay, so they stay constrained without taking a share of the core cycle
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.05]
output_ns = [0.0, 0.05]

# hardened lane, placed four times
[[macro]]
name = "qr_lane"
lef = "$lane_views/qr_lane.lef"
gds = "build/qr_lane/final.gds"
lib = { slow = "$lane_views/qr_lane_slow.lib", typical = "$lane_views/qr_lane_typical.lib", fast = "$lane_views/qr_lane_fast.lib" }

# SRAMs of the kit, with the project's simulation models
[[macro]]
name = "fakeram7_256x256"
model = ["models/fakeram7_256x256.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# raw resets
[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift"]
reason = "in test mode the raw reset drives the core domain's reset directly, past the synchronizer, so that scan controls it"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["g_stage*.u_stage.centre_ld_ready", "g_stage*.u_stage.centre_res_valid", "g_stage*.u_stage.u_result_gate.u_icg"]
modes = ["func"]
reason = "the lanes drop ld_ready and res_valid with the raw reset; the stage registers and gate that take them are reset within three cycles of it, so a value caught as the reset falls is cleared, and on release the lanes hold both low until their own reset ends"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_store.fifo_count", "u_store.fifo_write_pointer", "u_store.ready_reg", "u_store.g_entry*.u_gate.u_icg",
      "u_dispatch.u_queue.push_last", "u_dispatch.u_queue.ready_reg", "u_dispatch.u_queue.u_input_gate.u_icg"]
modes = ["func"]
reason = "a port's push is its valid with the ready that the raw reset gates; the registers it reaches are reset within three cycles of the reset, and on release the ready register is still low, so no push passes then"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_lane*.core_rst_n"]
modes = ["func"]
reason = "each lane synchronizes the raw reset itself, behind its pin, and its own sign-off judges that synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "raw asynchronous resets from outside, each synchronized in its own domain"

# register ring: four-phase handshake between ring_clk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request", "u_ring.u_regs.acknowledge"]
reason = "request and acknowledge of the four-phase handshake, each taken through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.request_address", "u_ring.request_data", "u_ring.request_write", "u_ring.u_regs.read_data"]
reason = "held request and answer words, read only while the synchronized request or acknowledge is high"

# scan, added in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# supply feed points: bumps 50 um apart per rail over the whole 618 um strip, three points on the M9 strap
# under each pad
[power]
mode = "func"
sources.VDD = [
  ["M9", 25.0, 24.0], ["M9", 25.0, 30.0], ["M9", 25.0, 36.0], ["M9", 75.0, 24.0], ["M9", 75.0, 30.0], ["M9", 75.0, 36.0],
  ["M9", 125.0, 24.0], ["M9", 125.0, 30.0], ["M9", 125.0, 36.0], ["M9", 175.0, 24.0], ["M9", 175.0, 30.0], ["M9", 175.0, 36.0],
  ["M9", 225.0, 24.0], ["M9", 225.0, 30.0], ["M9", 225.0, 36.0], ["M9", 275.0, 24.0], ["M9", 275.0, 30.0], ["M9", 275.0, 36.0],
  ["M9", 325.0, 24.0], ["M9", 325.0, 30.0], ["M9", 325.0, 36.0], ["M9", 375.0, 24.0], ["M9", 375.0, 30.0], ["M9", 375.0, 36.0],
  ["M9", 425.0, 24.0], ["M9", 425.0, 30.0], ["M9", 425.0, 36.0], ["M9", 475.0, 24.0], ["M9", 475.0, 30.0], ["M9", 475.0, 36.0],
  ["M9", 525.0, 24.0], ["M9", 525.0, 30.0], ["M9", 525.0, 36.0], ["M9", 25.0, 74.0], ["M9", 25.0, 80.0], ["M9", 25.0, 86.0],
  ["M9", 75.0, 74.0], ["M9", 75.0, 80.0], ["M9", 75.0, 86.0], ["M9", 125.0, 74.0], ["M9", 125.0, 80.0], ["M9", 125.0, 86.0],
  ["M9", 175.0, 74.0], ["M9", 175.0, 80.0], ["M9", 175.0, 86.0], ["M9", 225.0, 74.0], ["M9", 225.0, 80.0], ["M9", 225.0, 86.0],
  ["M9", 275.0, 74.0], ["M9", 275.0, 80.0], ["M9", 275.0, 86.0], ["M9", 325.0, 74.0], ["M9", 325.0, 80.0], ["M9", 325.0, 86.0],
  ["M9", 375.0, 74.0], ["M9", 375.0, 80.0], ["M9", 375.0, 86.0], ["M9", 425.0, 74.0], ["M9", 425.0, 80.0], ["M9", 425.0, 86.0],
  ["M9", 475.0, 74.0], ["M9", 475.0, 80.0], ["M9", 475.0, 86.0], ["M9", 525.0, 74.0], ["M9", 525.0, 80.0], ["M9", 525.0, 86.0],
  ["M9", 575.0, 24.0], ["M9", 575.0, 30.0], ["M9", 575.0, 36.0], ["M9", 575.0, 74.0], ["M9", 575.0, 80.0], ["M9", 575.0, 86.0],
]
sources.VSS = [
  ["M9", 50.0, 24.0], ["M9", 50.0, 30.0], ["M9", 50.0, 36.0], ["M9", 100.0, 24.0], ["M9", 100.0, 30.0], ["M9", 100.0, 36.0],
  ["M9", 150.0, 24.0], ["M9", 150.0, 30.0], ["M9", 150.0, 36.0], ["M9", 200.0, 24.0], ["M9", 200.0, 30.0], ["M9", 200.0, 36.0],
  ["M9", 250.0, 24.0], ["M9", 250.0, 30.0], ["M9", 250.0, 36.0], ["M9", 300.0, 24.0], ["M9", 300.0, 30.0], ["M9", 300.0, 36.0],
  ["M9", 350.0, 24.0], ["M9", 350.0, 30.0], ["M9", 350.0, 36.0], ["M9", 400.0, 24.0], ["M9", 400.0, 30.0], ["M9", 400.0, 36.0],
  ["M9", 450.0, 24.0], ["M9", 450.0, 30.0], ["M9", 450.0, 36.0], ["M9", 500.0, 24.0], ["M9", 500.0, 30.0], ["M9", 500.0, 36.0],
  ["M9", 550.0, 24.0], ["M9", 550.0, 30.0], ["M9", 550.0, 36.0], ["M9", 50.0, 74.0], ["M9", 50.0, 80.0], ["M9", 50.0, 86.0],
  ["M9", 100.0, 74.0], ["M9", 100.0, 80.0], ["M9", 100.0, 86.0], ["M9", 150.0, 74.0], ["M9", 150.0, 80.0], ["M9", 150.0, 86.0],
  ["M9", 200.0, 74.0], ["M9", 200.0, 80.0], ["M9", 200.0, 86.0], ["M9", 250.0, 74.0], ["M9", 250.0, 80.0], ["M9", 250.0, 86.0],
  ["M9", 300.0, 74.0], ["M9", 300.0, 80.0], ["M9", 300.0, 86.0], ["M9", 350.0, 74.0], ["M9", 350.0, 80.0], ["M9", 350.0, 86.0],
  ["M9", 400.0, 74.0], ["M9", 400.0, 80.0], ["M9", 400.0, 86.0], ["M9", 450.0, 74.0], ["M9", 450.0, 80.0], ["M9", 450.0, 86.0],
  ["M9", 500.0, 74.0], ["M9", 500.0, 80.0], ["M9", 500.0, 86.0], ["M9", 550.0, 74.0], ["M9", 550.0, 80.0], ["M9", 550.0, 86.0],
  ["M9", 600.0, 24.0], ["M9", 600.0, 30.0], ["M9", 600.0, 36.0], ["M9", 600.0, 74.0], ["M9", 600.0, 80.0], ["M9", 600.0, 86.0],
]
