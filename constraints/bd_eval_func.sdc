# bd_eval, functional mode (ps, fF)

source /opt/signoff/sdc.tcl

# core period and lane port budget
# The 1.1 GHz speed grade's constraints are generated from this file with
# their own values (scripts/speed_grade_sdc.py).
set core_period 1000
set lane_budget 500

# clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_clock_uncertainty -setup 120 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

# test controls
# The layout flow sets BD_SCAN_FREE to leave these free, so that repair also
# sees the shift paths; every timing run holds them at their functional value.
if {![info exists ::env(BD_SCAN_FREE)]} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}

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

# core clock: channel-estimate port
set core [at_mean_arrival core_clk]
set chest_in [get_ports {chest_valid chest_first chest_user[*] chest_data[*]}]
set_input_delay {*}$core -max 400 $chest_in
set_input_delay {*}$core -min 0 $chest_in
set_output_delay {*}$core -max 400 [get_ports chest_ready]
set_output_delay {*}$core -min 0 [get_ports chest_ready]

# core clock: candidate port
set cand_in [get_ports {cand_valid cand_data[*]}]
set_input_delay {*}$core -max 450 $cand_in
set_input_delay {*}$core -min 0 $cand_in
set_output_delay {*}$core -max 450 [get_ports cand_ready]
set_output_delay {*}$core -min 0 [get_ports cand_ready]

# core clock: rate port
set rate_out [get_ports {rate_valid rate_last rate_data[*]}]
set_input_delay {*}$core -max 450 [get_ports rate_ready]
set_input_delay {*}$core -min 0 [get_ports rate_ready]
set_output_delay {*}$core -max 450 $rate_out
set_output_delay {*}$core -min 0 $rate_out

# core clock: scan chains 0 to 7
# The chains run through the lanes on core_clk and shift only at 100 MHz. In
# this mode the scan ports keep a nominal 50 ps outside, so they stay
# constrained without taking a share of the core cycle from the lane pins
# behind them.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 50 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 50 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
if {[info exists ::env(BD_SCAN_FREE)]} {
  set_input_delay {*}$core -max 400 [get_ports {test_mode scan_en}]
  set_input_delay {*}$core -min 0 [get_ports {test_mode scan_en}]

  # Left free in the flow, the test controls get the setup time of the 100 MHz
  # shift clock, the whole core periods within it, and keep their hold check,
  # because they change only while the clocks are slow.
  set shift_periods [expr {10000 / $core_period}]
  set_multicycle_path $shift_periods -setup -from [get_ports {test_mode scan_en}]
  set_multicycle_path [expr {$shift_periods - 1}] -hold -from [get_ports {test_mode scan_en}]

  # The same holds where they reach the ring domain, which the crossing bound
  # below would otherwise limit to one core period.
  set_max_delay 10000 -from [get_ports {test_mode scan_en}] -to [get_clocks ring_clk]
}

# core clock: lane inputs in the layout flow
# The top times each lane by its timing view, whose hold checks at the lane's
# inputs lie about 40 ps before the mean clock arrival at the lane's
# registers, where the lane's budgets count from. The flow sets BD_LANE_BUDGETS
# to hold the top's side of every lane input nearer its budgets: 30 ps more
# hold than the view asks, and a bound of the lane's budget on the way in.
if {[info exists ::env(BD_LANE_BUDGETS)]} {
  set lane_inputs [get_pins {u_lane*/ld_valid u_lane*/ld_last u_lane*/ld_data[*] u_lane*/res_ready}]
  set_min_delay 30 -to $lane_inputs
  set_max_delay $lane_budget -to $lane_inputs
}

# ring clock: register ring
set ring [at_mean_arrival ring_clk]
set ring_in [get_ports {ring_in_valid ring_in_data[*]}]
set ring_out [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring -max 2000 $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set_output_delay {*}$ring -max 2000 $ring_out
set_output_delay {*}$ring -min 0 $ring_out

# ring clock: scan chain 8
set_input_delay {*}$ring -max 50 [get_ports {scan_in[8]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring -max 50 [get_ports {scan_out[8]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[8]}]

# crossings between the clocks
# The ring node passes requests and answers through a four-phase handshake
# whose control bits cross in two-flop synchronizers, and its data words are
# held until the far side has acknowledged them. Each crossing path is bounded
# to one core period so the data settles before the synchronized control bit
# can select it, and it gets no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# raw resets
# Each raw reset is asynchronous to its clock. It feeds its reset synchronizer,
# the test-mode bypass, the lanes' own synchronizers and the gates that drop
# the port handshakes at once, so its paths are bounded to one cycle of their
# clock and get no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay 4000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# ring reset into core_clk registers
# The ECO revisions also take ring_rst_n through a synchronizer on core_clk,
# whose output sets the ring handshake's power-up hold only while the core's
# synchronized reset is still asserted. Like any raw reset path into registers
# of a clock, it is bounded to one period of that clock, core_clk's here, and
# not to the ring's. The tops without the mend have no such register.
if {[llength [get_cells -quiet {u_ring.u_regs.u_ring_reset_sync.*}]]} {
  set_max_delay $core_period -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_clocks core_clk]
}
