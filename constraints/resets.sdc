# rst_core_n and rst_ring_n are asserted asynchronously and released through
# their own synchronizers, so they are bounded to one core period and take no hold check
set_max_delay 12.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]
