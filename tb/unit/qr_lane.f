rtl/bd_pkg.sv
rtl/clk_gate.sv
rtl/sync_ff.sv
rtl/reset_sync.sv
rtl/sram_rf128x64.sv
rtl/lane_seeds.sv
rtl/lane_refl_buf.sv
rtl/lane_mem.sv
rtl/lane_mac.sv
rtl/lane_norm.sv
rtl/lane_seq.sv
rtl/lane_load.sv
rtl/lane_result.sv
rtl/qr_lane.sv
models/fakeregfile_128x64.v
models/ICGx1_ASAP7_75t_R.v
tb/unit/qr_lane_tb.sv
