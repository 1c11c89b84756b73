# register ring
set ring_clock [at_mean_arrival clk_ring]

set_input_delay {*}$ring_clock -max 16.0 [get_ports {ring_in_data[*] ring_in_valid ring_in_sop}]
set_input_delay {*}$ring_clock -min 0.0 [get_ports {ring_in_data[*] ring_in_valid ring_in_sop}]

set_output_delay {*}$ring_clock -max 16.0 [get_ports {ring_out_data[*] ring_out_valid ring_out_sop}]
set_output_delay {*}$ring_clock -min 0.0 [get_ports {ring_out_data[*] ring_out_valid ring_out_sop}]
