# qr_lane: the QR lane partition, placed four times in bd_eval
kind = "block"
kit = "asap7"
cells = 48000                       # ceiling: twice the specification's 24,000-cell estimate

[limits]
ir_drop_pct = 1.0                   # the lane's share of the 3% static drop per rail

[routing]
top_layer = "M5"                    # lane signals on M1 to M5
top_supply_layer = "M5"

[power.macro_mw]
fakeregfile_128x64 = 1.2            # SRAM power estimate for IR

# core clock, functional
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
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

# outline at RTL freeze: 52% utilization, lane die 102.546 x 119.070 um
[[goal]]
figure = "die_area_um2"
max = 12211
