# Antenna ECO on the ECO stage's routed database (make antenna). The nets
# still over their ratio get diodes in free sites next to their gates
# (repair_antennas -diode_only, one round) while every placed cell is
# locked, so that no routed cell moves; the repair takes up the wires of the
# nets that it changes, the global router plans them again incrementally and
# the ECO's route session (flow/eco_route.tcl, run by the stage after this
# script) routes them. Diodes placed with the cells free had set the route
# back to 42,319 violations (runs/routability.rst).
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
puts "antenna: [check_antennas -report_file $flow_dir/9_ant_before.rpt] nets over their ratio before"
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
puts "antenna: [llength $diodes] diodes on [dict size $nets] nets, wires of $taken taken up"
global_route -end_incremental -allow_congestion
global_connect
write_db $flow_dir/9_eco_pre.odb
