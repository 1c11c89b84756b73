# Antenna ECO on the ECO stage's routed database (make antenna), one round;
# the stage runs rounds until no net is over its ratio or three rounds have
# run. The nets still over their ratio get diodes in free sites next to
# their gates (repair_antennas -diode_only, and a diode at the named pin for
# a net that has one already) while every placed cell is locked, so that no routed cell moves; the repair takes up the wires of the
# nets that it changes, the global router plans them again incrementally and
# the ECO's route session (flow/eco_route.tcl, run at the end of this script
# by flow/eco_route_rounds.tcl) routes them. Diodes placed with the cells free had set the route
# back to 42,319 violations (runs/routability.rst).
set flow_dir $::env(PTU_FLOW_DIR)
read_db $flow_dir/9_eco.odb
source flow/views.tcl
source flow/eco_guides.tcl
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set block [ord::get_db_block]
set_routing_layers -signal met1-met4 -clock met3-met4
# No layer adjustment in the incremental global route: the routed wires
# already fill the layers, and the route stage's reserve (0.2 on met1, 0.1
# on met2) left so little capacity around them that the second timing round
# planned u_registers/net1021, whose pins lie within 50 um, through guides
# over 1 mm wide (0.105 to 0.577 pF); planned again with no adjustment it
# stayed near its pins (runs/routability.rst, Second timing round).
set_global_routing_layer_adjustment met1 0.0
set_global_routing_layer_adjustment met2 0.0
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
# The incremental global route writes the guides of nets that this stage
# does not change too. On revision A's ECO of 364940f, whose taken-up nets
# were routed within the route stage's guides (widened to reach a moved
# pin, flow/eco_guides.tcl), it wrote port_scan_en's guides again without
# the met2 box that joined scan_enable_buffer_3_8/A, and the antenna route
# stopped at once on that net and one other (DRT-0218, guide is not
# connected to design); with every guide widened to whole gcells first,
# on 9 nets. The guides of every net are therefore saved here and given
# back after the incremental route to each net that the stage leaves
# alone: its wires were routed within them.
set all_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set all_nets [$net getName] $net
}
set all_guides [eco_guides_save $all_nets]
puts "antenna: guides of [dict size $all_guides] nets saved"
global_route -start_incremental

# repair_antennas leaves a net alone once it has a diode (GRT-0243): after
# the first round 15 nets of 195 were over their ratio again, all at pins
# whose met1 side area the router had drawn long. Such a net gets a diode
# at each pin that the check names, placed at the pin and legalized below.
set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set dbu [$block getDbUnitsPerMicron]
set text [read [set channel [open $flow_dir/9_ant_before.rpt]]]
close $channel
set net_name ""
set pin_name ""
set own {}
foreach line [split $text "\n"] {
    if {[regexp {^Net: (\S+)$} $line -> net_name]} {
        set pin_name ""
    } elseif {[regexp {^\s+Pin:\s+(\S+) \(\S+\)$} $line -> pin_name]} {
    } elseif {[string match "*(VIOLATED)*" $line]} {
        if {$net_name eq "" || $pin_name eq ""} {
            error "antenna: a violation in 9_ant_before.rpt outside a net and pin: $line"
        }
        dict set own $net_name $pin_name 1
    } elseif {[regexp {^\s*(Layer|Partial|Required|Cumulative)} $line] || [string trim $line] eq ""} {
    } else {
        error "antenna: unread line in 9_ant_before.rpt: $line"
    }
}
set own_diodes 0
set own_index 0
dict for {name pins} $own {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "antenna: the check names net $name, which the database does not hold"
    }
    set has_diode 0
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "sky130_fd_sc_hd__diode_2"} {
            set has_diode 1
        }
    }
    if {!$has_diode} continue
    # The named pins first. The route after a round moved net5285's long
    # run from the named gate to another of its gates (bank[1]'s
    # _3906_/A before the third round, wire5287/A after it), so every other
    # gate input of such a net gets a diode too, unless one stands within
    # 10 um of it.
    set targets {}
    foreach pin [dict keys $pins] {
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$slash + 1}] end]]}]
        if {$iterm eq "NULL"} {
            error "antenna: the check names pin $pin, which the database does not hold"
        }
        lappend targets $pin $iterm
    }
    set diode_places {}
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "sky130_fd_sc_hd__diode_2"} {
            lappend diode_places [[$iterm getInst] getLocation]
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [[$inst getMaster] getName] eq "sky130_fd_sc_hd__diode_2"} continue
        set pin "[$inst getName]/[[$iterm getMTerm] getName]"
        if {[dict exists $pins $pin]} continue
        set box [$iterm getBBox]
        set near 0
        foreach place $diode_places {
            lassign $place x y
            if {abs($x - [$box xMin]) + abs($y - [$box yMin]) < 10 * $dbu} {
                set near 1
                break
            }
        }
        if {!$near} {
            lappend targets $pin $iterm
        }
    }
    foreach {pin iterm} $targets {
        set box [$iterm getBBox]
        # names go on from the diodes of earlier rounds
        while {[$block findInst "ANTENNA_OWN_$own_index"] ne "NULL"} {
            incr own_index
        }
        set diode [odb::dbInst_create $block $diode_master "ANTENNA_OWN_$own_index"]
        $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        $diode setPlacementStatus PLACED
        [$diode findITerm DIODE] connect $net
        puts "antenna: ANTENNA_OWN_$own_index at $pin on $name, which has a diode already[expr {[dict exists $pins $pin] ? "" : " (a gate that the check does not name)"}]"
        incr own_diodes
    }
}
puts "antenna: $own_diodes diodes at pins of nets that have one already"

repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -diode_only
# the own diodes are legalized into free sites; every other cell is locked.
# No padding is set here: the checker would then judge the locked cells by
# it, and a diode of the first round stands beside a tie cell.
detailed_placement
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
# the ECO's guides of these nets, given back where they still cover every
# pin, the new diode's among them (flow/eco_guides.tcl)
set saved_guides [eco_guides_save $nets]
set taken 0
dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr taken }
}
puts "antenna: [llength $diodes] diodes on [dict size $nets] nets, wires of $taken taken up"
global_route -end_incremental -allow_congestion
lassign [eco_guides_restore $nets $saved_guides] kept planned
puts "antenna: $kept nets routed again within their earlier guides, $planned within new ones"
set given 0
dict for {name records} $all_guides {
    if {[dict exists $nets $name]} continue
    set net [dict get $all_nets $name]
    $net clearGuides
    foreach record $records {
        lassign $record layer via x1 y1 x2 y2 congested jumper term
        set box [odb::Rect]
        $box init $x1 $y1 $x2 $y2
        set guide [odb::dbGuide_create $net $layer $via $box $congested]
        $guide setIsJumper $jumper
        $guide setIsConnectedToTerm $term
    }
    incr given
}
puts "antenna: guides given back to $given nets that the stage leaves alone"
global_connect
write_db $flow_dir/9_eco_pre.odb

# the route of this round (flow/eco_route_rounds.tcl), with a take-up list
# that starts empty in each round
source flow/eco_route_rounds.tcl
lassign [eco_route_rounds $flow_dir $block $flow_dir/route.log antenna] round takeup
puts "antenna: routed in attempt $round, [llength $takeup] nets taken up for pins without access point"
