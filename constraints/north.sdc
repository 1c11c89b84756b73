# precoder datapath
set north_clock [at_mean_arrival clk_core]

set_output_delay {*}$north_clock -max 5.4 [get_ports {pd_coef_data[*] pd_coef_valid}]
set_output_delay {*}$north_clock -min 0.0 [get_ports {pd_coef_data[*] pd_coef_valid}]

set_input_delay {*}$north_clock -max 6.0 [get_ports pd_sym_strobe]
set_input_delay {*}$north_clock -min 0.0 [get_ports pd_sym_strobe]
