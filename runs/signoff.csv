name,figure,value
qr_lane,bench_group_cycles,3287
qr_lane,bench_lane_macs,3
qr_lane,bench_steady_end_ns,28220
qr_lane,bench_steady_start_ns,8503
qr_lane,cell_area_um2,4912.41
qr_lane,core_area_um2,11972
qr_lane,die_area_um2,12210.2
qr_lane,excepted_endpoints,18
qr_lane,exceptions,8
qr_lane,group_cycles_at_4_macs,2465.25
qr_lane,hold_slack_ns,0.006092
qr_lane,max_delays_ns,11
qr_lane,period_ns,1
qr_lane,power_mw,39.2866
qr_lane,setup_slack_ns,0.023748
qr_lane,synth_cells,27007
qr_lane,timed_endpoints,24421
qr_lane,wire_length_um,188502
