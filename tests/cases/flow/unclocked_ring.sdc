# check: place
# expect: unconstrained endpoints
set core_period 12.0
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_input_delay -clock clk_core 4.8 [get_ports {bc_err_data[*] bc_err_valid bc_err_last pd_sym_strobe}]
set_output_delay -clock clk_core 4.8 [get_ports {bc_err_ready pd_coef_data[*] pd_coef_valid}]
