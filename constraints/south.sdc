# backchannel block
set south_clock [at_mean_arrival clk_core]

set_input_delay {*}$south_clock -max 4.8 [get_ports {bc_err_data[*] bc_err_valid bc_err_last}]
set_input_delay {*}$south_clock -min 0.0 [get_ports {bc_err_data[*] bc_err_valid bc_err_last}]

set_output_delay {*}$south_clock -max 4.8 [get_ports bc_err_ready]
set_output_delay {*}$south_clock -min 0.0 [get_ports bc_err_ready]
