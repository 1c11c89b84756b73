set flow_dir $::env(PTU_FLOW_DIR)
read_db $flow_dir/7_cts.odb
source flow/views.tcl
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

set ::clock_tree_built 1
set ::ptu_test_pins_free 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# signals on met1 to met4, clocks on met3 and met4. The adjustments keep room
# for pin access on met1 and met2, where every cell pin and the macros' own
# shapes take tracks. They are kept small: the global router charges an
# overflowed edge little more for each further net, and the edges over the
# macros, which have no free track at all, took the nets that found the
# channels full. With 0.45, 0.35, 0.1 and 0.1 the first global route of the
# 24% layout left 12,760 overflow, most of it over the macros, and the
# detailed router then drew those nets across the macros' own metal; with
# 0.2, 0.1, 0 and 0 it left 459 (runs/routability.rst).
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.2
set_global_routing_layer_adjustment met2 0.1
set_global_routing_layer_adjustment met3 0.0
set_global_routing_layer_adjustment met4 0.0
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# The tree's root nets carry a wide-spacing rule. On this congested layout the
# router gave the rule up net by net, each time after a full round of
# congestion passes, so it is taken off before routing.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}

pin_access
# Five congestion passes only: on this layout more passes raise the overflow
# (245,209 after 5, 386,206 after 50 in the first trial) and take 20 minutes.
global_route -congestion_iterations 5 -congestion_report_file $flow_dir/8_groute_congestion_first.rpt \
    -allow_congestion -verbose

# setup and hold repair on global-route parasitics, then a second global
# route of the repaired netlist. Repair inside an incremental global route
# made no progress in ten minutes on this netlist.
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
repair_timing -setup -skip_pin_swap -skip_buffer_removal
repair_timing -hold -hold_margin 0.05 -skip_buffer_removal
detailed_placement
check_placement -verbose
global_route -congestion_iterations 5 -congestion_report_file $flow_dir/8_groute_congestion.rpt \
    -allow_congestion -verbose

# Antenna repair is left to the stage after detailed routing. On this
# overflowed layout the incremental reroute that follows each round of diodes
# on global routes had not ended after 25 minutes, where the whole global
# route took 1.3.
write_db $flow_dir/8_groute.odb

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_checks -scenes slow -path_delay max -group_path_count 10 -digits 3 > $flow_dir/8_groute_setup.rpt
report_checks -scenes fast -path_delay min -group_path_count 10 -digits 3 > $flow_dir/8_groute_hold.rpt

save_image -width 1200 -display_option {Nets/* false} -display_option {Instances/StdCells/* false} \
    -display_option {Misc/Instances/Names false} -display_option {{Heat Maps/Routing Congestion} true} \
    $flow_dir/8_groute_congestion.png
