# Route session of the timing ECO (flow/eco.tcl runs it, once or again).
#
# Reads the database that the ECO wrote after repair and legalization
# (9_eco_pre.odb), takes up the wires of the nets listed in 9_eco_takeup.txt
# (nets at a pin that the router found without access point in an earlier
# attempt), routes, reports antennas and writes 9_eco.odb.
# Then it extracts the routed wires at the three corners and reports timing.
set flow_dir $::env(PTU_FLOW_DIR)
read_db $flow_dir/9_eco_pre.odb
source flow/views.tcl
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set block [ord::get_db_block]
set_routing_layers -signal met1-met4 -clock met3-met4

set channel [open $flow_dir/9_eco_takeup.txt]
set names [split [string trim [read $channel]] "\n"]
close $channel
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco route: net $name of the take-up list is not in the database"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    puts "eco route: wire of $name taken up"
}

# the router stops after pass 30 as in the route stage (PTU_ROUTE_PASSES
# stops it after pass N, for a trial)
set passes {-droute_end_iter 30}
if {[info exists ::env(PTU_ROUTE_PASSES)]} {
    set passes [list -droute_end_iter $::env(PTU_ROUTE_PASSES)]
}
detailed_route -output_drc $flow_dir/9_eco_drc.rpt {*}$passes -or_seed 1 -verbose 1
set violations [detailed_route_num_drvs]
puts "eco route: $violations violations after the route"

# Antennas are reported here and not repaired. Diodes placed into the routed
# rows (2,369 on 1,075 nets) displaced the wiring around them, and the route
# after them started again from 42,319 violations and stood at 2,708 after
# its pass 8. Jumpers change only global routes, which this session does not
# hold, and left all 1,076 nets as they were. Repair belongs before the
# detailed route.
puts "eco route: [check_antennas -report_file $flow_dir/9_eco_antennas.rpt] nets over their antenna ratio"
global_connect
write_db $flow_dir/9_eco_routed.odb

# parasitics of the routed wires; extraction reorders the wires in this
# session only, after the database has been written
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane
define_process_corner -ext_model_index 0 slow
foreach {corner rc} {slow max typical nom fast min} {
    extract_parasitics -ext_model_file $rules/rules.openrcx.sky130A.$rc.calibre
    write_spef $flow_dir/9_eco_after_$corner.spef
}
foreach corner {slow typical fast} {
    read_spef -corner $corner $flow_dir/9_eco_after_$corner.spef
}
# the SDC after the parasitics, as in flow/eco.tcl
set ::clock_tree_built 1
set ::ptu_test_pins_free 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
puts [format "eco route: extracted, after setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
puts "eco route: extracted, after: [sta::max_slew_violation_count] pins over their slew limit, [sta::max_capacitance_violation_count] over their capacitance limit"
report_check_types -max_slew -max_capacitance -violators > $flow_dir/9_eco_electrical.rpt
source flow/eco_clock.tcl
eco_clock_survey
report_checks -scenes slow -path_delay max -group_path_count 10 -digits 3 > $flow_dir/9_eco_setup.rpt
report_checks -scenes fast -path_delay min -group_path_count 10 -digits 3 > $flow_dir/9_eco_hold.rpt

# the stage's database only once every report is written
file rename -force $flow_dir/9_eco_routed.odb $flow_dir/9_eco.odb
