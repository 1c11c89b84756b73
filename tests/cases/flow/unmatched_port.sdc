# check: place
# expect: match nothing
source constraints/func.sdc
set_input_delay -clock clk_core -max 4.8 [get_ports bc_err_dat]
