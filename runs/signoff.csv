name,figure,value
bd_eval,bench_group_cycles,3287
bd_eval,bench_lane_macs,3
bd_eval,bench_steady_end_ns,28220
bd_eval,bench_steady_start_ns,8503
bd_eval,cell_area_um2,4835.78
bd_eval,core_area_um2,48487
bd_eval,die_area_um2,76218.7
bd_eval,excepted_endpoints,420
bd_eval,exceptions,19
bd_eval,group_cycles_at_4_macs,2465.25
bd_eval,hold_slack_ns,0.002144
bd_eval,max_delays_ns,15
bd_eval,period_ns,1
bd_eval,power_mw,193.297
bd_eval,setup_slack_ns,0.061762
bd_eval,synth_cells,25418
bd_eval,timed_endpoints,27887
bd_eval,wire_length_um,539384
bd_eval_1100,bench_group_cycles,3287
bd_eval_1100,bench_lane_macs,3
bd_eval_1100,bench_steady_end_ns,25654
bd_eval_1100,bench_steady_start_ns,7731
bd_eval_1100,cell_area_um2,4841.64
bd_eval_1100,core_area_um2,48487
bd_eval_1100,die_area_um2,76218.7
bd_eval_1100,excepted_endpoints,416
bd_eval_1100,exceptions,19
bd_eval_1100,group_cycles_at_4_macs,2465.25
bd_eval_1100,hold_slack_ns,0.005583
bd_eval_1100,max_delays_ns,14.909
bd_eval_1100,period_ns,0.909
bd_eval_1100,power_mw,212.733
bd_eval_1100,setup_slack_ns,0.020288
bd_eval_1100,synth_cells,24726
bd_eval_1100,timed_endpoints,27885
bd_eval_1100,wire_length_um,534016
bd_eval_1100_eco,bench_group_cycles,3287
bd_eval_1100_eco,bench_lane_macs,3
bd_eval_1100_eco,bench_steady_end_ns,26525
bd_eval_1100_eco,bench_steady_start_ns,8602
bd_eval_1100_eco,cell_area_um2,4841.64
bd_eval_1100_eco,core_area_um2,48487
bd_eval_1100_eco,die_area_um2,76218.7
bd_eval_1100_eco,excepted_endpoints,421
bd_eval_1100_eco,exceptions,20
bd_eval_1100_eco,group_cycles_at_4_macs,2465.25
bd_eval_1100_eco,hold_slack_ns,0.005568
bd_eval_1100_eco,max_delays_ns,14.909
bd_eval_1100_eco,period_ns,0.909
bd_eval_1100_eco,power_mw,212.701
bd_eval_1100_eco,setup_slack_ns,0.020288
bd_eval_1100_eco,synth_cells,24990
bd_eval_1100_eco,timed_endpoints,27897
bd_eval_1100_eco,wire_length_um,534282
bd_eval_eco,bench_group_cycles,3287
bd_eval_eco,bench_lane_macs,3
bd_eval_eco,bench_steady_end_ns,29092
bd_eval_eco,bench_steady_start_ns,9375
bd_eval_eco,cell_area_um2,4842.05
bd_eval_eco,core_area_um2,48487
bd_eval_eco,die_area_um2,76218.7
bd_eval_eco,excepted_endpoints,425
bd_eval_eco,exceptions,20
bd_eval_eco,group_cycles_at_4_macs,2465.25
bd_eval_eco,hold_slack_ns,0.002076
bd_eval_eco,max_delays_ns,15
bd_eval_eco,period_ns,1
bd_eval_eco,power_mw,193.27
bd_eval_eco,setup_slack_ns,0.061762
bd_eval_eco,synth_cells,24715
bd_eval_eco,timed_endpoints,27899
bd_eval_eco,wire_length_um,539864
qr_lane,bench_group_cycles,3391
qr_lane,bench_lane_macs,3
qr_lane,cell_area_um2,4938.67
qr_lane,core_area_um2,11972
qr_lane,die_area_um2,12210.2
qr_lane,excepted_endpoints,18
qr_lane,exceptions,8
qr_lane,group_cycles_at_4_macs,2543.25
qr_lane,hold_slack_ns,0.009097
qr_lane,max_delays_ns,11
qr_lane,period_ns,1
qr_lane,power_mw,40.4785
qr_lane,setup_slack_ns,0.026102
qr_lane,synth_cells,27293
qr_lane,timed_endpoints,24457
qr_lane,wire_length_um,187866
qr_lane_1100,bench_group_cycles,3391
qr_lane_1100,bench_lane_macs,3
qr_lane_1100,cell_area_um2,5040.5
qr_lane_1100,core_area_um2,11972
qr_lane_1100,die_area_um2,12210.2
qr_lane_1100,excepted_endpoints,18
qr_lane_1100,exceptions,8
qr_lane_1100,group_cycles_at_4_macs,2543.25
qr_lane_1100,hold_slack_ns,0.007838
qr_lane_1100,max_delays_ns,10.909
qr_lane_1100,period_ns,0.909
qr_lane_1100,power_mw,44.5699
qr_lane_1100,setup_slack_ns,0.023617
qr_lane_1100,synth_cells,27864
qr_lane_1100,timed_endpoints,24457
qr_lane_1100,wire_length_um,190676
