# What every configuration of the top shares: modes, port settings, macros,
# crossings, scan and feed points. Each configuration names its constraints,
# the lane's views, GDS and sign-off report in [vars].

# The top's decks read the four lanes' layouts too, so its tools get three
# times the time-out of a block.
patience = 3

[[mode]]
name = "func"
sdc = ["$func_sdc"]

[[mode]]
name = "shift"
sdc = ["$shift_sdc"]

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
gds = "$lane_gds"
report = "$lane_report"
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
reason = "raw asynchronous resets from outside, each synchronized in its own domain; in the ECO revisions ring_rst_n is also synchronized on core_clk for the ring handshake's hold after power-up"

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
  ["M9", 4.0, 30.7], ["M9", 4.0, 36.7], ["M9", 4.0, 42.7], ["M9", 9.0, 30.7], ["M9", 9.0, 36.7], ["M9", 9.0, 42.7],
  ["M9", 14.0, 30.7], ["M9", 14.0, 36.7], ["M9", 14.0, 42.7], ["M9", 4.0, 80.7], ["M9", 4.0, 86.7], ["M9", 4.0, 92.7],
  ["M9", 9.0, 80.7], ["M9", 9.0, 86.7], ["M9", 9.0, 92.7], ["M9", 14.0, 80.7], ["M9", 14.0, 86.7], ["M9", 14.0, 92.7],
  ["M9", 54.0, 30.7], ["M9", 54.0, 36.7], ["M9", 54.0, 42.7], ["M9", 59.0, 30.7], ["M9", 59.0, 36.7], ["M9", 59.0, 42.7],
  ["M9", 64.0, 30.7], ["M9", 64.0, 36.7], ["M9", 64.0, 42.7], ["M9", 54.0, 80.7], ["M9", 54.0, 86.7], ["M9", 54.0, 92.7],
  ["M9", 59.0, 80.7], ["M9", 59.0, 86.7], ["M9", 59.0, 92.7], ["M9", 64.0, 80.7], ["M9", 64.0, 86.7], ["M9", 64.0, 92.7],
  ["M9", 104.0, 30.7], ["M9", 104.0, 36.7], ["M9", 104.0, 42.7], ["M9", 109.0, 30.7], ["M9", 109.0, 36.7], ["M9", 109.0, 42.7],
  ["M9", 114.0, 30.7], ["M9", 114.0, 36.7], ["M9", 114.0, 42.7], ["M9", 104.0, 80.7], ["M9", 104.0, 86.7], ["M9", 104.0, 92.7],
  ["M9", 109.0, 80.7], ["M9", 109.0, 86.7], ["M9", 109.0, 92.7], ["M9", 114.0, 80.7], ["M9", 114.0, 86.7], ["M9", 114.0, 92.7],
  ["M9", 154.0, 30.7], ["M9", 154.0, 36.7], ["M9", 154.0, 42.7], ["M9", 159.0, 30.7], ["M9", 159.0, 36.7], ["M9", 159.0, 42.7],
  ["M9", 164.0, 30.7], ["M9", 164.0, 36.7], ["M9", 164.0, 42.7], ["M9", 154.0, 80.7], ["M9", 154.0, 86.7], ["M9", 154.0, 92.7],
  ["M9", 159.0, 80.7], ["M9", 159.0, 86.7], ["M9", 159.0, 92.7], ["M9", 164.0, 80.7], ["M9", 164.0, 86.7], ["M9", 164.0, 92.7],
  ["M9", 204.0, 30.7], ["M9", 204.0, 36.7], ["M9", 204.0, 42.7], ["M9", 209.0, 30.7], ["M9", 209.0, 36.7], ["M9", 209.0, 42.7],
  ["M9", 214.0, 30.7], ["M9", 214.0, 36.7], ["M9", 214.0, 42.7], ["M9", 204.0, 80.7], ["M9", 204.0, 86.7], ["M9", 204.0, 92.7],
  ["M9", 209.0, 80.7], ["M9", 209.0, 86.7], ["M9", 209.0, 92.7], ["M9", 214.0, 80.7], ["M9", 214.0, 86.7], ["M9", 214.0, 92.7],
  ["M9", 254.0, 30.7], ["M9", 254.0, 36.7], ["M9", 254.0, 42.7], ["M9", 259.0, 30.7], ["M9", 259.0, 36.7], ["M9", 259.0, 42.7],
  ["M9", 264.0, 30.7], ["M9", 264.0, 36.7], ["M9", 264.0, 42.7], ["M9", 254.0, 80.7], ["M9", 254.0, 86.7], ["M9", 254.0, 92.7],
  ["M9", 259.0, 80.7], ["M9", 259.0, 86.7], ["M9", 259.0, 92.7], ["M9", 264.0, 80.7], ["M9", 264.0, 86.7], ["M9", 264.0, 92.7],
  ["M9", 304.0, 30.7], ["M9", 304.0, 36.7], ["M9", 304.0, 42.7], ["M9", 309.0, 30.7], ["M9", 309.0, 36.7], ["M9", 309.0, 42.7],
  ["M9", 314.0, 30.7], ["M9", 314.0, 36.7], ["M9", 314.0, 42.7], ["M9", 304.0, 80.7], ["M9", 304.0, 86.7], ["M9", 304.0, 92.7],
  ["M9", 309.0, 80.7], ["M9", 309.0, 86.7], ["M9", 309.0, 92.7], ["M9", 314.0, 80.7], ["M9", 314.0, 86.7], ["M9", 314.0, 92.7],
  ["M9", 354.0, 30.7], ["M9", 354.0, 36.7], ["M9", 354.0, 42.7], ["M9", 359.0, 30.7], ["M9", 359.0, 36.7], ["M9", 359.0, 42.7],
  ["M9", 364.0, 30.7], ["M9", 364.0, 36.7], ["M9", 364.0, 42.7], ["M9", 354.0, 80.7], ["M9", 354.0, 86.7], ["M9", 354.0, 92.7],
  ["M9", 359.0, 80.7], ["M9", 359.0, 86.7], ["M9", 359.0, 92.7], ["M9", 364.0, 80.7], ["M9", 364.0, 86.7], ["M9", 364.0, 92.7],
  ["M9", 404.0, 30.7], ["M9", 404.0, 36.7], ["M9", 404.0, 42.7], ["M9", 409.0, 30.7], ["M9", 409.0, 36.7], ["M9", 409.0, 42.7],
  ["M9", 414.0, 30.7], ["M9", 414.0, 36.7], ["M9", 414.0, 42.7], ["M9", 404.0, 80.7], ["M9", 404.0, 86.7], ["M9", 404.0, 92.7],
  ["M9", 409.0, 80.7], ["M9", 409.0, 86.7], ["M9", 409.0, 92.7], ["M9", 414.0, 80.7], ["M9", 414.0, 86.7], ["M9", 414.0, 92.7],
  ["M9", 454.0, 30.7], ["M9", 454.0, 36.7], ["M9", 454.0, 42.7], ["M9", 459.0, 30.7], ["M9", 459.0, 36.7], ["M9", 459.0, 42.7],
  ["M9", 464.0, 30.7], ["M9", 464.0, 36.7], ["M9", 464.0, 42.7], ["M9", 454.0, 80.7], ["M9", 454.0, 86.7], ["M9", 454.0, 92.7],
  ["M9", 459.0, 80.7], ["M9", 459.0, 86.7], ["M9", 459.0, 92.7], ["M9", 464.0, 80.7], ["M9", 464.0, 86.7], ["M9", 464.0, 92.7],
  ["M9", 504.0, 30.7], ["M9", 504.0, 36.7], ["M9", 504.0, 42.7], ["M9", 509.0, 30.7], ["M9", 509.0, 36.7], ["M9", 509.0, 42.7],
  ["M9", 514.0, 30.7], ["M9", 514.0, 36.7], ["M9", 514.0, 42.7], ["M9", 504.0, 80.7], ["M9", 504.0, 86.7], ["M9", 504.0, 92.7],
  ["M9", 509.0, 80.7], ["M9", 509.0, 86.7], ["M9", 509.0, 92.7], ["M9", 514.0, 80.7], ["M9", 514.0, 86.7], ["M9", 514.0, 92.7],
  ["M9", 554.0, 30.7], ["M9", 554.0, 36.7], ["M9", 554.0, 42.7], ["M9", 559.0, 30.7], ["M9", 559.0, 36.7], ["M9", 559.0, 42.7],
  ["M9", 564.0, 30.7], ["M9", 564.0, 36.7], ["M9", 564.0, 42.7], ["M9", 554.0, 80.7], ["M9", 554.0, 86.7], ["M9", 554.0, 92.7],
  ["M9", 559.0, 80.7], ["M9", 559.0, 86.7], ["M9", 559.0, 92.7], ["M9", 564.0, 80.7], ["M9", 564.0, 86.7], ["M9", 564.0, 92.7],
  ["M9", 604.0, 30.7], ["M9", 604.0, 36.7], ["M9", 604.0, 42.7], ["M9", 609.0, 30.7], ["M9", 609.0, 36.7], ["M9", 609.0, 42.7],
  ["M9", 614.0, 30.7], ["M9", 614.0, 36.7], ["M9", 614.0, 42.7], ["M9", 604.0, 80.7], ["M9", 604.0, 86.7], ["M9", 604.0, 92.7],
  ["M9", 609.0, 80.7], ["M9", 609.0, 86.7], ["M9", 609.0, 92.7], ["M9", 614.0, 80.7], ["M9", 614.0, 86.7], ["M9", 614.0, 92.7],
]
sources.VSS = [
  ["M9", 31.5, 30.7], ["M9", 31.5, 36.7], ["M9", 31.5, 42.7], ["M9", 36.5, 30.7], ["M9", 36.5, 36.7], ["M9", 36.5, 42.7],
  ["M9", 41.5, 30.7], ["M9", 41.5, 36.7], ["M9", 41.5, 42.7], ["M9", 31.5, 80.7], ["M9", 31.5, 86.7], ["M9", 31.5, 92.7],
  ["M9", 36.5, 80.7], ["M9", 36.5, 86.7], ["M9", 36.5, 92.7], ["M9", 41.5, 80.7], ["M9", 41.5, 86.7], ["M9", 41.5, 92.7],
  ["M9", 81.5, 30.7], ["M9", 81.5, 36.7], ["M9", 81.5, 42.7], ["M9", 86.5, 30.7], ["M9", 86.5, 36.7], ["M9", 86.5, 42.7],
  ["M9", 91.5, 30.7], ["M9", 91.5, 36.7], ["M9", 91.5, 42.7], ["M9", 81.5, 80.7], ["M9", 81.5, 86.7], ["M9", 81.5, 92.7],
  ["M9", 86.5, 80.7], ["M9", 86.5, 86.7], ["M9", 86.5, 92.7], ["M9", 91.5, 80.7], ["M9", 91.5, 86.7], ["M9", 91.5, 92.7],
  ["M9", 131.5, 30.7], ["M9", 131.5, 36.7], ["M9", 131.5, 42.7], ["M9", 136.5, 30.7], ["M9", 136.5, 36.7], ["M9", 136.5, 42.7],
  ["M9", 141.5, 30.7], ["M9", 141.5, 36.7], ["M9", 141.5, 42.7], ["M9", 131.5, 80.7], ["M9", 131.5, 86.7], ["M9", 131.5, 92.7],
  ["M9", 136.5, 80.7], ["M9", 136.5, 86.7], ["M9", 136.5, 92.7], ["M9", 141.5, 80.7], ["M9", 141.5, 86.7], ["M9", 141.5, 92.7],
  ["M9", 181.5, 30.7], ["M9", 181.5, 36.7], ["M9", 181.5, 42.7], ["M9", 186.5, 30.7], ["M9", 186.5, 36.7], ["M9", 186.5, 42.7],
  ["M9", 191.5, 30.7], ["M9", 191.5, 36.7], ["M9", 191.5, 42.7], ["M9", 181.5, 80.7], ["M9", 181.5, 86.7], ["M9", 181.5, 92.7],
  ["M9", 186.5, 80.7], ["M9", 186.5, 86.7], ["M9", 186.5, 92.7], ["M9", 191.5, 80.7], ["M9", 191.5, 86.7], ["M9", 191.5, 92.7],
  ["M9", 231.5, 30.7], ["M9", 231.5, 36.7], ["M9", 231.5, 42.7], ["M9", 236.5, 30.7], ["M9", 236.5, 36.7], ["M9", 236.5, 42.7],
  ["M9", 241.5, 30.7], ["M9", 241.5, 36.7], ["M9", 241.5, 42.7], ["M9", 231.5, 80.7], ["M9", 231.5, 86.7], ["M9", 231.5, 92.7],
  ["M9", 236.5, 80.7], ["M9", 236.5, 86.7], ["M9", 236.5, 92.7], ["M9", 241.5, 80.7], ["M9", 241.5, 86.7], ["M9", 241.5, 92.7],
  ["M9", 281.5, 30.7], ["M9", 281.5, 36.7], ["M9", 281.5, 42.7], ["M9", 286.5, 30.7], ["M9", 286.5, 36.7], ["M9", 286.5, 42.7],
  ["M9", 291.5, 30.7], ["M9", 291.5, 36.7], ["M9", 291.5, 42.7], ["M9", 281.5, 80.7], ["M9", 281.5, 86.7], ["M9", 281.5, 92.7],
  ["M9", 286.5, 80.7], ["M9", 286.5, 86.7], ["M9", 286.5, 92.7], ["M9", 291.5, 80.7], ["M9", 291.5, 86.7], ["M9", 291.5, 92.7],
  ["M9", 331.5, 30.7], ["M9", 331.5, 36.7], ["M9", 331.5, 42.7], ["M9", 336.5, 30.7], ["M9", 336.5, 36.7], ["M9", 336.5, 42.7],
  ["M9", 341.5, 30.7], ["M9", 341.5, 36.7], ["M9", 341.5, 42.7], ["M9", 331.5, 80.7], ["M9", 331.5, 86.7], ["M9", 331.5, 92.7],
  ["M9", 336.5, 80.7], ["M9", 336.5, 86.7], ["M9", 336.5, 92.7], ["M9", 341.5, 80.7], ["M9", 341.5, 86.7], ["M9", 341.5, 92.7],
  ["M9", 381.5, 30.7], ["M9", 381.5, 36.7], ["M9", 381.5, 42.7], ["M9", 386.5, 30.7], ["M9", 386.5, 36.7], ["M9", 386.5, 42.7],
  ["M9", 391.5, 30.7], ["M9", 391.5, 36.7], ["M9", 391.5, 42.7], ["M9", 381.5, 80.7], ["M9", 381.5, 86.7], ["M9", 381.5, 92.7],
  ["M9", 386.5, 80.7], ["M9", 386.5, 86.7], ["M9", 386.5, 92.7], ["M9", 391.5, 80.7], ["M9", 391.5, 86.7], ["M9", 391.5, 92.7],
  ["M9", 431.5, 30.7], ["M9", 431.5, 36.7], ["M9", 431.5, 42.7], ["M9", 436.5, 30.7], ["M9", 436.5, 36.7], ["M9", 436.5, 42.7],
  ["M9", 441.5, 30.7], ["M9", 441.5, 36.7], ["M9", 441.5, 42.7], ["M9", 431.5, 80.7], ["M9", 431.5, 86.7], ["M9", 431.5, 92.7],
  ["M9", 436.5, 80.7], ["M9", 436.5, 86.7], ["M9", 436.5, 92.7], ["M9", 441.5, 80.7], ["M9", 441.5, 86.7], ["M9", 441.5, 92.7],
  ["M9", 481.5, 30.7], ["M9", 481.5, 36.7], ["M9", 481.5, 42.7], ["M9", 486.5, 30.7], ["M9", 486.5, 36.7], ["M9", 486.5, 42.7],
  ["M9", 491.5, 30.7], ["M9", 491.5, 36.7], ["M9", 491.5, 42.7], ["M9", 481.5, 80.7], ["M9", 481.5, 86.7], ["M9", 481.5, 92.7],
  ["M9", 486.5, 80.7], ["M9", 486.5, 86.7], ["M9", 486.5, 92.7], ["M9", 491.5, 80.7], ["M9", 491.5, 86.7], ["M9", 491.5, 92.7],
  ["M9", 531.5, 30.7], ["M9", 531.5, 36.7], ["M9", 531.5, 42.7], ["M9", 536.5, 30.7], ["M9", 536.5, 36.7], ["M9", 536.5, 42.7],
  ["M9", 541.5, 30.7], ["M9", 541.5, 36.7], ["M9", 541.5, 42.7], ["M9", 531.5, 80.7], ["M9", 531.5, 86.7], ["M9", 531.5, 92.7],
  ["M9", 536.5, 80.7], ["M9", 536.5, 86.7], ["M9", 536.5, 92.7], ["M9", 541.5, 80.7], ["M9", 541.5, 86.7], ["M9", 541.5, 92.7],
  ["M9", 581.5, 30.7], ["M9", 581.5, 36.7], ["M9", 581.5, 42.7], ["M9", 586.5, 30.7], ["M9", 586.5, 36.7], ["M9", 586.5, 42.7],
  ["M9", 591.5, 30.7], ["M9", 591.5, 36.7], ["M9", 591.5, 42.7], ["M9", 581.5, 80.7], ["M9", 581.5, 86.7], ["M9", 581.5, 92.7],
  ["M9", 586.5, 80.7], ["M9", 586.5, 86.7], ["M9", 586.5, 92.7], ["M9", 591.5, 80.7], ["M9", 591.5, 86.7], ["M9", 591.5, 92.7],
]
