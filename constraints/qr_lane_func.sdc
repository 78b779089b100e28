# QR lane, functional mode (ps, fF)

source /opt/signoff/sdc.tcl

# core period and lane port budget
# The 1.1 GHz speed grade's constraints are generated from this file with
# their own values (scripts/speed_grade_sdc.py).
set core_period 1000
set lane_budget 500

# core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# drivers and loads
# Timing views are written with LANE_NO_DRIVERS set, because a driving cell on
# the clock port would be counted into every arc of the view.
if {![info exists ::env(LANE_NO_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The register files have a typical view only, so they carry twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# load port
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max $lane_budget [get_ports {ld_valid ld_last ld_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {ld_valid ld_last ld_data[*]}]
set_output_delay {*}$outside -max $lane_budget [get_ports ld_ready]
set_output_delay {*}$outside -min 0 [get_ports ld_ready]

# result port
set_input_delay {*}$outside -max $lane_budget [get_ports res_ready]
set_input_delay {*}$outside -min 0 [get_ports res_ready]
set_output_delay {*}$outside -max $lane_budget [get_ports {res_valid res_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {res_valid res_data[*]}]

# test controls
# The layout flow sets LANE_SCAN_FREE to leave these free with a late arrival
# of zero, so that repair also sees the shift paths; every timing run holds
# them at their functional value.
if {[info exists ::env(LANE_SCAN_FREE)]} {
  set_input_delay {*}$outside 0 [get_ports {test_mode scan_en}]
} else {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
  set_input_delay {*}$outside -max $lane_budget [get_ports {test_mode scan_en}]
  set_input_delay {*}$outside -min 0 [get_ports {test_mode scan_en}]
}

# scan ports
set_input_delay {*}$outside -max $lane_budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $lane_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# raw reset
# core_rst_n is asynchronous to core_clk. It feeds the reset synchronizer, the
# test-mode reset bypass and the gates that drop ld_ready and res_valid at once,
# so its paths get an upper bound of one cycle and no hold check.
set_input_delay {*}$outside 0 [get_ports core_rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
