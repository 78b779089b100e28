# bd_eval, scan shift at 100 MHz (ps, fF)

source /opt/signoff/sdc.tcl

# core period
# The 1.1 GHz speed grade's constraints are generated from this file with
# their own value (scripts/speed_grade_sdc.py).
set core_period 1000

# clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 120 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

# test controls
# Shift mode holds test_mode high, so each raw reset drives its domain directly.
set_case_analysis 1 [get_ports test_mode]
# Shift mode holds scan_en high, so every flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
if {![info exists ::env(BD_NO_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The store and queue SRAMs have a typical view only, so they carry twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_256x256 */fakeram7_256x32}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_256x256 */fakeram7_256x32}]

# core clock: every core port at 40% of the shift period
set core [at_mean_arrival core_clk]
set core_in [get_ports {chest_valid chest_first chest_user[*] chest_data[*] cand_valid cand_data[*] rate_ready
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_out [get_ports {chest_ready cand_ready rate_valid rate_last rate_data[*]
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 4000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 4000 $core_out
set_output_delay {*}$core -min 0 $core_out

# ring clock: ring ports and scan chain 8 at 40% of the shift period
set ring [at_mean_arrival ring_clk]
set ring_in [get_ports {ring_in_valid ring_in_data[*] scan_in[8]}]
set ring_out [get_ports {ring_out_valid ring_out_data[*] scan_out[8]}]
set_input_delay {*}$ring -max 4000 $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set_output_delay {*}$ring -max 4000 $ring_out
set_output_delay {*}$ring -min 0 $ring_out

# crossings between the clocks
# No chain crosses between the clocks, and the ring node's handshake crossings
# keep the functional bound: one core period, no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# raw resets
# In test mode a raw reset drives its domain's synchronous reset directly, but
# it stays asynchronous to the clock, so it keeps an upper bound of 40% of the
# shift period and no hold check.
set_max_delay 4000 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# Where a raw reset drops a port's handshake, the path runs on to the pin and
# the outside takes its 40%, so that path keeps the rest of the shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}] -to [all_outputs]
