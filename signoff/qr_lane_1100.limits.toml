# qr_lane_1100: the QR lane partition in the 1.1 GHz speed grade, placed four times in bd_eval_1100
kind = "block"
kit = "asap7"
cells = 48000                       # ceiling: twice the specification's 24,000-cell estimate

[limits]
ir_drop_pct = 1.0                   # the lane's share of the 3% static drop per rail

[routing]
top_layer = "M5"                    # lane signals on M1 to M5
top_supply_layer = "M5"

[power.macro_mw]
fakeregfile_128x64 = 1.32           # SRAM power estimate for IR: 1.2 mW at 1.0 GHz, scaled to 1.1 GHz

# core clock, functional, 1.1 GHz
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.010, 0.030]

# core clock, scan shift
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# throughput: cycles a group a lane, scaled to four complex MACs
[[goal]]
figure = "group_cycles_at_4_macs"
value = "bench_group_cycles * bench_lane_macs / 4"
max = 3700

# the outline of the 1.0 GHz lane: 52% utilization, lane die 102.546 x 119.070 um
[[goal]]
figure = "die_area_um2"
max = 12211
