# the ring bridge is the only crossing: request and acknowledge pass two-stage
# synchronizers and the data is held until acknowledged, so every path between
# the two clocks is bounded to one core period and has no hold check
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
