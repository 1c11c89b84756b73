# scan chains: 0 to 6 on clk_core, 7 on clk_ring, 40% of the period outside
set core_budget [expr {0.4 * $core_period}]
set ring_budget [expr {0.4 * $ring_period}]
set core_scan [at_mean_arrival clk_core]
set ring_scan [at_mean_arrival clk_ring]

set_input_delay {*}$core_scan -max $core_budget [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_scan -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$core_scan -max $core_budget [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_scan -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

set_input_delay {*}$ring_scan -max $ring_budget [get_ports {scan_in[7]}]
set_input_delay {*}$ring_scan -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_scan -max $ring_budget [get_ports {scan_out[7]}]
set_output_delay {*}$ring_scan -min 0.0 [get_ports {scan_out[7]}]

# scan_en and test_mode change only between patterns, so they keep 80% of the
# period. Their paths into clk_ring registers fall under the crossing bound.
set control_budget [expr {0.2 * $core_period}]
set_input_delay {*}$core_scan -max $control_budget [get_ports {scan_en test_mode}]
set_input_delay {*}$core_scan -min 0.0 [get_ports {scan_en test_mode}]

# Case analysis holds scan_en in every mode. The flow's repair view leaves it
# free, and there its path through the chain output gates to scan_out[7] would
# fall under the crossing bound between the two clocks, which is meant for the
# ring bridge. In that view the path is cut.
if {[info exists ::ptu_test_pins_free]} {
    set_false_path -from [get_ports scan_en] -to [get_ports {scan_out[*]}]
}
