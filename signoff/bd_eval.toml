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

# feed points at the assumed bump sites, written by scripts/power_sources.py
[power]
mode = "func"
sources.VDD = [
  ["M9", 9.0, 30.7], ["M9", 9.0, 36.7], ["M9", 9.0, 42.7], ["M9", 9.0, 80.7], ["M9", 9.0, 86.7], ["M9", 9.0, 92.7],
  ["M9", 59.0, 30.7], ["M9", 59.0, 36.7], ["M9", 59.0, 42.7], ["M9", 59.0, 80.7], ["M9", 59.0, 86.7], ["M9", 59.0, 92.7],
  ["M9", 109.0, 30.7], ["M9", 109.0, 36.7], ["M9", 109.0, 42.7], ["M9", 109.0, 80.7], ["M9", 109.0, 86.7], ["M9", 109.0, 92.7],
  ["M9", 159.0, 30.7], ["M9", 159.0, 36.7], ["M9", 159.0, 42.7], ["M9", 159.0, 80.7], ["M9", 159.0, 86.7], ["M9", 159.0, 92.7],
  ["M9", 209.0, 30.7], ["M9", 209.0, 36.7], ["M9", 209.0, 42.7], ["M9", 209.0, 80.7], ["M9", 209.0, 86.7], ["M9", 209.0, 92.7],
  ["M9", 259.0, 30.7], ["M9", 259.0, 36.7], ["M9", 259.0, 42.7], ["M9", 259.0, 80.7], ["M9", 259.0, 86.7], ["M9", 259.0, 92.7],
  ["M9", 309.0, 30.7], ["M9", 309.0, 36.7], ["M9", 309.0, 42.7], ["M9", 309.0, 80.7], ["M9", 309.0, 86.7], ["M9", 309.0, 92.7],
  ["M9", 359.0, 30.7], ["M9", 359.0, 36.7], ["M9", 359.0, 42.7], ["M9", 359.0, 80.7], ["M9", 359.0, 86.7], ["M9", 359.0, 92.7],
  ["M9", 409.0, 30.7], ["M9", 409.0, 36.7], ["M9", 409.0, 42.7], ["M9", 409.0, 80.7], ["M9", 409.0, 86.7], ["M9", 409.0, 92.7],
  ["M9", 459.0, 30.7], ["M9", 459.0, 36.7], ["M9", 459.0, 42.7], ["M9", 459.0, 80.7], ["M9", 459.0, 86.7], ["M9", 459.0, 92.7],
  ["M9", 509.0, 30.7], ["M9", 509.0, 36.7], ["M9", 509.0, 42.7], ["M9", 509.0, 80.7], ["M9", 509.0, 86.7], ["M9", 509.0, 92.7],
  ["M9", 559.0, 30.7], ["M9", 559.0, 36.7], ["M9", 559.0, 42.7], ["M9", 559.0, 80.7], ["M9", 559.0, 86.7], ["M9", 559.0, 92.7],
  ["M9", 609.0, 30.7], ["M9", 609.0, 36.7], ["M9", 609.0, 42.7], ["M9", 609.0, 80.7], ["M9", 609.0, 86.7], ["M9", 609.0, 92.7],
]
sources.VSS = [
  ["M9", 34.0, 30.7], ["M9", 34.0, 36.7], ["M9", 34.0, 42.7], ["M9", 34.0, 80.7], ["M9", 34.0, 86.7], ["M9", 34.0, 92.7],
  ["M9", 84.0, 30.7], ["M9", 84.0, 36.7], ["M9", 84.0, 42.7], ["M9", 84.0, 80.7], ["M9", 84.0, 86.7], ["M9", 84.0, 92.7],
  ["M9", 134.0, 30.7], ["M9", 134.0, 36.7], ["M9", 134.0, 42.7], ["M9", 134.0, 80.7], ["M9", 134.0, 86.7], ["M9", 134.0, 92.7],
  ["M9", 184.0, 30.7], ["M9", 184.0, 36.7], ["M9", 184.0, 42.7], ["M9", 184.0, 80.7], ["M9", 184.0, 86.7], ["M9", 184.0, 92.7],
  ["M9", 234.0, 30.7], ["M9", 234.0, 36.7], ["M9", 234.0, 42.7], ["M9", 234.0, 80.7], ["M9", 234.0, 86.7], ["M9", 234.0, 92.7],
  ["M9", 284.0, 30.7], ["M9", 284.0, 36.7], ["M9", 284.0, 42.7], ["M9", 284.0, 80.7], ["M9", 284.0, 86.7], ["M9", 284.0, 92.7],
  ["M9", 334.0, 30.7], ["M9", 334.0, 36.7], ["M9", 334.0, 42.7], ["M9", 334.0, 80.7], ["M9", 334.0, 86.7], ["M9", 334.0, 92.7],
  ["M9", 384.0, 30.7], ["M9", 384.0, 36.7], ["M9", 384.0, 42.7], ["M9", 384.0, 80.7], ["M9", 384.0, 86.7], ["M9", 384.0, 92.7],
  ["M9", 434.0, 30.7], ["M9", 434.0, 36.7], ["M9", 434.0, 42.7], ["M9", 434.0, 80.7], ["M9", 434.0, 86.7], ["M9", 434.0, 92.7],
  ["M9", 484.0, 30.7], ["M9", 484.0, 36.7], ["M9", 484.0, 42.7], ["M9", 484.0, 80.7], ["M9", 484.0, 86.7], ["M9", 484.0, 92.7],
  ["M9", 534.0, 30.7], ["M9", 534.0, 36.7], ["M9", 534.0, 42.7], ["M9", 534.0, 80.7], ["M9", 534.0, 86.7], ["M9", 534.0, 92.7],
  ["M9", 584.0, 30.7], ["M9", 584.0, 36.7], ["M9", 584.0, 42.7], ["M9", 584.0, 80.7], ["M9", 584.0, 86.7], ["M9", 584.0, 92.7],
]
