# QR lane port budgets cut to 10 ps on the inputs, which the flat timing check must refuse (ps)

create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 10 [get_ports {ld_valid ld_last ld_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {ld_valid ld_last ld_data[*]}]
set_output_delay {*}$outside -max 500 [get_ports ld_ready]
set_output_delay {*}$outside -min 0 [get_ports ld_ready]
set_input_delay {*}$outside -max 10 [get_ports res_ready]
set_input_delay {*}$outside -min 0 [get_ports res_ready]
set_output_delay {*}$outside -max 500 [get_ports {res_valid res_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {res_valid res_data[*]}]
