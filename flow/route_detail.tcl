set flow_dir $::env(PTU_FLOW_DIR)
read_db $flow_dir/8_groute.odb
source flow/views.tcl
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_routing_layers -signal met1-met4 -clock met3-met4

# The search runs until no violation is left or the router gives up (its
# own limit of 64 passes). PTU_ROUTE_PASSES stops it earlier, after pass N
# counted from zero, for a trial on a layout that cannot converge.
set passes {}
if {[info exists ::env(PTU_ROUTE_PASSES)]} {
    set passes [list -droute_end_iter $::env(PTU_ROUTE_PASSES)]
}
detailed_route \
    -output_drc $flow_dir/9_route_drc.rpt -output_maze $flow_dir/9_route_maze.log \
    {*}$passes -or_seed 1 -drc_report_iter_step 5 -verbose 1
set violations [detailed_route_num_drvs]
puts "route: $violations violations after the search"

# The database is saved before antenna repair, whose second route can take
# as long as the first on this layout. It goes under a name of its own, since
# make deletes its target when a stage is stopped.
global_connect
write_db $flow_dir/9_route_before_antenna.odb

# Antenna faults found on the routed wires get diodes and another route.
# Diodes are only worth placing on wires that are otherwise legal: with more
# than 10,000 violations left (shorts, mostly) the wires that the antenna
# check measures are not the ones a clean route would have, and the second
# route takes as long as the first. The round is then skipped, and the
# report below lists every antenna fault that stays.
if {$violations > 10000} {
    puts "route: antenna repair skipped, $violations violations left by the search"
} else {
    for {set round 0} {$round < 1 && [check_antennas] > 0} {incr round} {
        repair_antennas
        detailed_route \
            -output_drc $flow_dir/9_route_drc.rpt {*}$passes -or_seed 1 -verbose 1
    }
}
check_antennas -report_file $flow_dir/9_route_antennas.rpt
global_connect
write_db $flow_dir/9_route.odb
