# trial: diodes for the antenna faults left on the routed database, every
# other cell locked, the diodes' nets routed again
set flow_dir $::env(PTU_FLOW_DIR)
read_db $flow_dir/9_eco.odb
source flow/views.tcl
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set block [ord::get_db_block]
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.2
set_global_routing_layer_adjustment met2 0.1
set_global_routing_layer_adjustment met3 0.0
set_global_routing_layer_adjustment met4 0.0
puts "ant: [check_antennas -report_file $flow_dir/9_ant_before.rpt] nets over their ratio before"
set before {}
set held {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
global_route -start_incremental
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -diode_only
set diodes {}
set nets {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        lappend diodes $inst
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets [$net getName] $net }
        }
    }
}
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement -verbose
set taken 0
dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr taken }
}
puts "ant: [llength $diodes] diodes on [dict size $nets] nets, wires of $taken taken up"
global_route -end_incremental -allow_congestion
global_connect
write_db $flow_dir/9_eco_pre.odb
