# QR lane, scan shift at 100 MHz (ps, fF)

source /opt/signoff/sdc.tcl

# core clock
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# test controls
# Scan shift runs in test mode with the scan enable asserted, so both are held
# high here; test mode also turns the reset synchronizer into a bypass.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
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

# every port at 40% of the shift period
set outside [at_mean_arrival core_clk]
set inputs [get_ports {ld_valid ld_last ld_data[*] res_ready scan_in[*]}]
set outputs [get_ports {ld_ready res_valid res_data[*] scan_out[*]}]
set_input_delay {*}$outside -max 4000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 4000 $outputs
set_output_delay {*}$outside -min 0 $outputs

# raw reset
# In test mode core_rst_n drives the synchronous reset directly, but it stays
# asynchronous to core_clk, so it keeps an upper bound of one shift cycle, as
# in the functional mode, and no hold check. Its gates on ld_ready and
# res_valid then have the cycle less the 40% output budget.
set_input_delay {*}$outside 0 [get_ports core_rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
