# bd_eval_1100: the top level in the 1.1 GHz speed grade, four qr_lane_1100 placements and the shared logic
kind = "block"
kit = "asap7"
cells = 26000                       # ceiling: twice the specification's 13,000-cell estimate of the top's own logic

[limits]
ir_drop_pct = 2.0                   # the top's share of the 3% static drop per rail

[routing]
top_layer = "M7"                    # top signals on M1 to M7
top_supply_layer = "M9"             # supply straps on M8 and M9

[power.macro_mw]
fakeram7_256x256 = 3.85             # SRAM power estimates for IR: 3.5 and 0.8 mW at 1.0 GHz, scaled to 1.1 GHz
fakeram7_256x32 = 0.88

# core clock, functional, 1.1 GHz
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.010, 0.030]

# ring clock, functional, asynchronous to core_clk
[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.120]

# both clocks in scan shift
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["ring_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.120]

# channel estimates in: the specification's delays, kept in picoseconds at the faster clock
[[timing.port]]
name = ["chest_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# candidates in
[[timing.port]]
name = ["cand_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

# rates out
[[timing.port]]
name = ["rate_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

# register ring
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# scan shift: every port at 40% of the 10 ns shift period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# drivers and loads, every port and mode
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# throughput: cycles a group a lane with four lanes busy, scaled to four complex MACs
[[goal]]
figure = "group_cycles_at_4_macs"
value = "bench_group_cycles * bench_lane_macs / 4"
max = 3700

# the outline of the 1.0 GHz top: 5:1 strip, die 617.706 x 123.390 um
[[goal]]
figure = "die_area_um2"
max = 76219
