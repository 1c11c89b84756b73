set flow_dir $::env(PTU_FLOW_DIR)
read_db $flow_dir/5_place.odb
source flow/views.tcl
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

# layers and capacity. The SDC is read only after routing, so the unbuffered
# clock nets are routed here as signals on met1 to met4.
set_routing_layers -signal met1-met4
set_global_routing_layer_adjustment met1 0.6
set_global_routing_layer_adjustment met2 0.45
set_global_routing_layer_adjustment met3 0.2
set_global_routing_layer_adjustment met4 0.15

# a congested result is written too, so that the overflow can be read from it
global_route -congestion_report_file $flow_dir/6_groute_congestion.rpt -allow_congestion -verbose
write_db $flow_dir/6_groute.odb

# timing on global-route parasitics, clocks still ideal
set ::ptu_test_pins_free 1
read_sdc constraints/func.sdc
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_checks -scenes slow -path_delay max -group_path_count 5 -digits 3 > $flow_dir/6_groute_setup.rpt

# congestion picture and the map behind it, one file a layer
save_image -width 1200 -display_option {Nets/* false} -display_option {Instances/StdCells/* false} \
    -display_option {Misc/Instances/Names false} -display_option {{Heat Maps/Routing Congestion} true} \
    $flow_dir/6_groute_congestion.png
foreach layer {met1 met2 met3 met4} {
    gui::set_heatmap Routing Layer $layer
    gui::dump_heatmap Routing $flow_dir/6_groute_congestion_$layer.csv
}
