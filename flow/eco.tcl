# Timing ECO on the routed database.
#
# Setup and hold are measured on parasitics extracted from the routed wires
# (the kit's extraction rules: maximum RC at the slow corner, minimum at the
# fast one). Clock buffers go in front of register clock pins whose slew is
# over the bound, port registers that arrive early and registers that miss
# setup where their outputs have slack (flow/eco_clock.tcl); SRAM outputs
# near their capacitance limit get a buffer beside the pin; the cells and
# nets at the SRAMs' signal pins are then left untouched, weak repeaters on
# the failing paths are sized up, and repair_timing sizes cells for setup
# and adds hold buffers; every cell that was
# there before is locked while the new and resized cells are legalized, so
# that no other cell moves. Slew and capacitance are repaired by sizing the
# drivers of the nets over their limits within their cell family (on the
# extracted parasitics of 7d2d5a6's route, 81 of 95 such nets' drivers were
# sized and the pins over the slew limit went from 555 to 114, setup
# unchanged); no buffers are added: repair_design here, on this layout, put
# 172 buffers in 339 nets,
# routed 2,793 nets again and left setup at -2.556 ns and 1,075 slew misses
# after the route, against -0.579 ns and 555 before (runs/routability.rst);
# with no layer adjustment in the incremental global route it ended at
# -5.730 ns and 1,031 (ECO with no layer adjustment).
# The wires of every net at a
# new, resized or moved cell are taken up, the global router plans them again
# incrementally and the detailed router, in a session of its own
# (flow/eco_route.tcl), joins them to the wiring left in place. The wires of
# the nets at the violations that the route stage left (its final report)
# are taken up as well and routed again. Antennas are reported, not
# repaired. With no timing miss, no violation and no antenna fault left, the
# database is written unchanged.
#
# Extraction orders every net's wire into connected paths in place. The
# detailed router misreads such a path where a turn is followed by a point
# with a wire extension, and stops before routing (DRT-1010, unsupported
# non-orthogonal wire, on nets that repair did not touch); it reads the
# wires as it wrote them without fault. So the parasitics before repair are
# extracted by a separate session from the routed database, and this
# session, which routes again, reads only their SPEF.
set flow_dir $::env(PTU_FLOW_DIR)
read_db $flow_dir/9_route.odb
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

set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane
define_process_corner -ext_model_index 0 slow
set corner_rc {slow max typical nom fast min}
proc read_extracted {tag} {
    global flow_dir corner_rc
    foreach {corner rc} $corner_rc {
        read_spef -corner $corner $flow_dir/9_eco_${tag}_$corner.spef
    }
}

# The channel buffers of the south row's read data and their nets carry flat
# names with a bit index (feed_B5_south[3]). The SPEF writer escapes the
# brackets and the reader then finds neither the instances nor the nets
# (STA-1648, STA-1650 on every one of them), so their parasitics were lost.
# They are renamed with an underscore (feed_B5_south_3) before extraction.
set renamed 0
foreach object [concat [$block getInsts] [$block getNets]] {
    if {[regexp {^(feed_[A-Za-z0-9_]+)\[([0-9]+)\]$} [$object getName] -> base bit]} {
        $object rename "${base}_$bit"
        incr renamed
    }
}
puts "eco: $renamed channel buffers and nets renamed"
write_db $flow_dir/9_eco_named.odb

# the routed database's parasitics, extracted by a session of their own
set child [open $flow_dir/9_eco_extract.tcl w]
puts $child "read_db $flow_dir/9_eco_named.odb"
puts $child "define_process_corner -ext_model_index 0 slow"
foreach {corner rc} $corner_rc {
    puts $child "extract_parasitics -ext_model_file $rules/rules.openrcx.sky130A.$rc.calibre"
    puts $child "write_spef $flow_dir/9_eco_before_$corner.spef"
}
close $child
foreach {corner rc} $corner_rc {
    file delete $flow_dir/9_eco_before_$corner.spef
}
if {[catch {exec openroad -no_init -exit -threads [ord::thread_count] $flow_dir/9_eco_extract.tcl \
        > $flow_dir/9_eco_extract.log 2>@1} message]} {
    error "eco: extraction of the routed database failed (9_eco_extract.log): $message"
}
foreach {corner rc} $corner_rc {
    if {![file exists $flow_dir/9_eco_before_$corner.spef]} {
        error "eco: extraction wrote no SPEF for the $corner corner (9_eco_extract.log)"
    }
}

proc measure {label} {
    set setup [worst_slack -max]
    set hold [worst_slack -min]
    puts [format "eco: %s setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" $label $setup \
        [total_negative_slack -max] $hold]
    # the worst setup endpoint as the path search finds it
    set end [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1] 0]
    if {$end ne ""} {
        puts [format "eco: %s worst setup endpoint %s at %.3f ns" $label [get_full_name [$end pin]] \
            [expr {[$end slack] * 1e9}]]
    }
    return [list $setup $hold]
}

# Placement estimates first, then the extracted parasitics over them: the
# nets that repair makes or changes (hold buffers) are estimated from their
# placement. With no estimate at all the resizer takes wire-load models for
# them (EST-0027); a slew repair on those values put clkbuf_1 wire buffers
# on long wires, one of which drove 7.8 ns at the slow corner once routed.
estimate_parasitics -placement
read_extracted before
# The SDC is read once the parasitics are in: its port delays are referred to
# the register nearest the mean clock arrival, chosen when the SDC is read,
# and sign-off chooses it on extracted parasitics too.
set ::clock_tree_built 1
set ::ptu_test_pins_free 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
lassign [measure "extracted, before"] setup hold
report_checks -scenes slow -path_delay max -group_path_count 10 -digits 3 > $flow_dir/9_eco_before_setup.rpt
report_checks -scenes fast -path_delay min -group_path_count 10 -digits 3 > $flow_dir/9_eco_before_hold.rpt

set setup_margin 0.05
set hold_margin 0.05
set timing_miss [expr {$setup < $setup_margin || $hold < $hold_margin}]

# Slew and capacitance against the limits of the SDC and the Liberty views
# (0.75 ns for slew), on the extracted parasitics. The route stage's repair
# works on global routes; wires that run longer than their routes left pins
# over the slew limit (7,678 at the slow corner in the first sign-off,
# runs/signoff_closure.rst).
set slew_misses [sta::max_slew_violation_count]
set cap_misses [sta::max_capacitance_violation_count]
puts "eco: extracted, before: $slew_misses pins over their slew limit, $cap_misses over their capacitance limit"
set electrical_miss [expr {$slew_misses + $cap_misses > 0}]
report_check_types -max_slew -max_capacitance -violators > $flow_dir/9_eco_before_electrical.rpt

# clock-pin slew and port-register arrival (flow/eco_clock.tcl)
source flow/eco_clock.tcl
set clock_miss [expr {[eco_clock_survey] > 0}]

# A buffer in front of each endpoint pin that misses hold by more than the
# margin allows (insert_buffer -load_pins on the pin alone), after the hold
# repair has stopped; an endpoint that it does not mend stops the ECO.
proc eco_hold_mend {margin} {
    set block [ord::get_db_block]
    set cells {sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__dlygate4sd1_1 sky130_fd_sc_hd__dlygate4sd3_1}
    set mended 0
    foreach end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 500 -endpoint_path_count 1] {
        set pin [$end pin]
        set name [get_full_name $pin]
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {$inst eq "NULL"} {
            error "eco hold: endpoint $name is no cell pin"
        }
        # (a path's slack reads in seconds, the margin in ns)
        set setup_before [expr {[eco_path_slack $name] * 1e9}]
        set result [insert_buffer -buffer_cell [lindex $cells 0] -load_pins [list $pin] \
            -location [eco_clock_centre [list $inst]] -buffer_name eco_hold_${mended}_ \
            -net_name eco_hold_${mended}_net]
        set new [sta::sta_to_db_inst $result]
        if {$new eq "NULL"} {
            error "eco hold: insert_buffer made no instance in front of $name"
        }
        set done 0
        foreach cell $cells {
            # too little delay: the next, slower cell in its place
            if {[[$new getMaster] getName] ne $cell} {
                $new swapMaster [[ord::get_db] findMaster $cell]
            }
            set hold [expr {[[lindex [find_timing_paths -path_delay min -to [get_pins $name]] 0] slack] * 1e9}]
            set setup [expr {[eco_path_slack $name] * 1e9}]
            if {$hold >= $margin} {
                if {$setup < min($setup_before, $margin)} {
                    error [format "eco hold: %s in front of %s meets hold but takes setup from %.3f to %.3f ns" \
                        $cell $name $setup_before $setup]
                }
                puts [format "eco hold: %s (%s) in front of %s, hold %.3f ns, setup %.3f -> %.3f ns" \
                    [$new getName] $cell $name $hold $setup_before $setup]
                set done 1
                break
            }
        }
        if {!$done} {
            error "eco hold: no cell of $cells mends hold at $name"
        }
        incr mended
    }
    return $mended
}

# SRAM outputs near their capacitance limit. The SRAM's read-data pins may
# drive at most the max_capacitance of its Liberty view (27.56 fF), and the
# data repairs below leave the cells and nets at those pins untouched. The
# placement stage's repair put the first wire buffer of a read-data net up
# to 100 um from the pin, and the detailed route laid such nets longer:
# bank[4]'s dout1[19] drove 30.94 fF at the typical corner and 27.81 fF at
# the fast one in sign-off (33 fF on this stage's extraction). Each SRAM
# output whose net reaches eco_macro_fraction of the limit at any corner
# (on the extracted parasitics) gets a buf_2 beside its pin, just outside
# the macro, that takes every load of the net; the pin then drives the
# buffer's input over a few microns. The net from the new buffer to the
# loads is given the route stage's guides of the SRAM net, so that it is
# laid along the same corridor (flow/eco_guides.tcl).
set eco_macro_fraction 0.9
proc eco_macro_limit {} {
    set text [read [set channel [open $::env(PTU_SRAM_LIB)]]]
    close $channel
    set values {}
    foreach {match value} [regexp -all -inline {max_capacitance\s*:\s*([0-9.eE+-]+)} $text] {
        lappend values $value
    }
    set values [lsort -unique -real $values]
    if {[llength $values] != 1} {
        error "eco macro: expected one max_capacitance in $::env(PTU_SRAM_LIB), found '$values'"
    }
    # Liberty in pF, STA in farads
    return [expr {[lindex $values 0] * 1e-12}]
}
set ::eco_guide_pairs {}
proc eco_macro_outputs {fraction} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set limit [eco_macro_limit]
    set scenes [lmap name {slow typical fast} {sta::find_scene $name}]
    set count 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set macro [$inst getBBox]
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            set sta_net [get_nets [$net getName]]
            set worst 0.0
            foreach scene $scenes {
                set worst [expr {max($worst, [$sta_net capacitance $scene max])}]
            }
            if {$worst < $fraction * $limit} continue
            set loads {}
            foreach other [$net getITerms] {
                if {$other ne $iterm} {
                    lappend loads [get_pins [$other getName /]]
                }
            }
            if {$loads eq {} || [llength [$net getBTerms]] > 0} {
                error "eco macro: [$iterm getName /] drives no cell pin alone ([llength $loads] loads, [llength [$net getBTerms]] ports)"
            }
            # beside the pin, 3 um outside the macro's nearest edge
            set box [$iterm getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            set edges [list \
                [expr {$y - [$macro yMin] / double($dbu)}] bottom \
                [expr {[$macro yMax] / double($dbu) - $y}] top \
                [expr {$x - [$macro xMin] / double($dbu)}] left \
                [expr {[$macro xMax] / double($dbu) - $x}] right]
            set nearest [lindex [lsort -real -stride 2 -index 0 $edges] 1]
            switch $nearest {
                bottom { set y [expr {[$macro yMin] / double($dbu) - 3.0}] }
                top { set y [expr {[$macro yMax] / double($dbu) + 3.0}] }
                left { set x [expr {[$macro xMin] / double($dbu) - 3.0}] }
                right { set x [expr {[$macro xMax] / double($dbu) + 3.0}] }
            }
            set name eco_sram_${count}_
            set on_net [expr {[llength $loads] > 1 ? [list -net $sta_net] : {}}]
            set result [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_2 {*}$on_net -load_pins $loads \
                -location [list [format %.3f $x] [format %.3f $y]] -buffer_name $name -net_name ${name}_net]
            set new [sta::sta_to_db_inst $result]
            if {$new eq "NULL" || ![string match ${name}* [lindex [split [$new getName] /] end]]} {
                error "eco macro: insert_buffer made no instance for [$iterm getName /] (returned '$result')"
            }
            set out [[$new findITerm X] getNet]
            if {[[$new findITerm A] getNet] ne $net} {
                error "eco macro: [$new getName] does not take its input from [$net getName]"
            }
            lappend ::eco_guide_pairs [list [$net getName] [$out getName]]
            puts [format "eco macro: %s (buf_2) at %s of %s, %.2f fF at worst against %.2f, before %d loads on %s" \
                [$new getName] $nearest [$iterm getName /] [expr {$worst * 1e15}] [expr {$limit * 1e15}] \
                [llength $loads] [$out getName]]
            incr count
        }
    }
    return $count
}

# Weak repeaters on failing setup paths. Placement's repair laid chains of
# clkbuf_1 wire buffers on long nets (13 on the register bridge's read path
# from u_ring_bridge/acc_addr[1] to u_registers/acc_rdata[9..11], 0.25 to
# 0.35 ns each at the slow corner), and repair_timing's sizing left them.
# On the worst failing paths, one path at a time, each buffer of drive 1 or
# 2 is sized to buf_6, and the change stays only where the path's endpoint
# gains slack.
proc eco_path_slack {endpoint} {
    set ends [find_timing_paths -path_delay max -to [get_pins $endpoint]]
    if {$ends eq {}} {
        error "eco path: no path to $endpoint"
    }
    return [[lindex $ends 0] slack]
}
proc eco_path_repeaters {margin paths} {
    set sized 0
    set ends [find_timing_paths -path_delay max -group_path_count $paths -endpoint_path_count 1 -slack_max $margin]
    # every path is read out before any change: later queries free them
    set work {}
    foreach end $ends {
        set endpoint [get_full_name [$end pin]]
        set cells {}
        foreach point [[$end path] pins] {
            set iterm [sta::sta_to_db_pin $point]
            if {$iterm eq "NULL" || ![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^sky130_fd_sc_hd__(clk)?buf_[12]$} [[$inst getMaster] getName]]} {
                lappend cells [$inst getName]
            }
        }
        lappend work [list $endpoint $cells]
    }
    set buf6 [lindex [get_lib_cells */sky130_fd_sc_hd__buf_6] 0]
    foreach item $work {
        lassign $item endpoint cells
        foreach name $cells {
            set cell [get_cells $name]
            if {[dict exists $::eco_untouched $name]} continue
            set was [[[[ord::get_db_block] findInst $name] getMaster] getName]
            if {![regexp {_[12]$} $was]} continue
            set before [eco_path_slack $endpoint]
            replace_cell $cell $buf6
            set after [eco_path_slack $endpoint]
            if {$after > $before} {
                incr sized
                puts [format "eco path: %s %s -> buf_6, %s %.3f -> %.3f ns" $name $was $endpoint \
                    [expr {$before * 1e9}] [expr {$after * 1e9}]]
            } else {
                replace_cell $cell [lindex [get_lib_cells */$was] 0]
            }
        }
    }
    return $sized
}

# Chains of wire buffers on failing paths, thinned. The placement stage's
# repair_design puts a repeater every 120 to 130 um along a long net (it
# sizes them up afterwards), and a read of ebuf[1]'s dout1[29] into
# u_engine/error_stage crossed 1.7 mm through 13 buf_8 stages of 0.25 ns
# each, with 24 to 42 fF on each stage's net: the stage delay is the
# buffer's own, not the wire's. On the worst failing paths, a run of
# buffers in which each buffer's output feeds only the next keeps its first
# and last buffer, and an inner buffer only where the distance from the
# last kept buffer to the next stage's input would exceed eco_chain_reach;
# the others are removed. A buffer at a port, at an SRAM pin or on a clock
# net stays. The guides of a removed group's nets are kept together for the
# net that remains, so that the detailed router lays it along the same
# corridor (flow/eco_guides.tcl). On revision A's ECO database of 364940f
# (extracted wires, the remaining nets on placement estimates) the rule
# removed 65 buffers on 8 chains and took the worst setup slack from -0.341
# ns (that read path) to -0.015 ns, on the scan enable's paths, which
# sign-off holds constant (runs/routability.rst, Wire-buffer chains).
set eco_chain_reach 500
proc eco_chain_inst_xy {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc eco_chain_is_buffer {inst} {
    return [regexp {^sky130_fd_sc_hd__(clk)?buf_[0-9]+$} [[$inst getMaster] getName]]
}
proc eco_chain_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}
proc eco_chain_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return [$iterm getNet] }
    }
    return NULL
}
proc eco_chain_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    return $loads
}
# a buffer that must stay: at a port, at an SRAM pin or on a clock net
proc eco_chain_fixed {inst} {
    foreach net [list [eco_chain_input $inst] [eco_chain_output $inst]] {
        if {$net eq "NULL"} { return 1 }
        if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]] > 0} { return 1 }
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} { return 1 }
        }
    }
    return 0
}
proc eco_path_chains {margin paths} {
    global eco_chain_reach
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set ends [find_timing_paths -path_delay max -group_path_count $paths -endpoint_path_count 1 -slack_max $margin]
    # the runs of every path, read out before any change
    set runs {}
    set seen {}
    foreach end $ends {
        # the path's pins run from the endpoint back to the startpoint and
        # on through the launching clock's tree: the cells are read back to
        # the launching register, SRAM or input port, then put in order
        set cells {}
        set first 1
        foreach point [[$end path] pins] {
            set iterm [sta::sta_to_db_pin $point]
            if {$iterm eq "NULL"} {
                if {$first} { set first 0; continue }
                break
            }
            set first 0
            set master [[$iterm getInst] getMaster]
            if {[$iterm isOutputSignal] && ([$master isSequential] || [$master isBlock])} break
            if {[$iterm isInputSignal]} {
                set cells [linsert $cells 0 [$iterm getInst]]
            }
        }
        set run {}
        foreach inst [concat $cells [list NULL]] {
            set extend 0
            if {$inst ne "NULL" && [eco_chain_is_buffer $inst]} {
                if {$run eq {}} {
                    set extend 1
                } else {
                    set net [eco_chain_output [lindex $run end]]
                    set loads [eco_chain_loads $net]
                    if {[llength $loads] == 1 && [[lindex $loads 0] getInst] eq $inst} { set extend 1 }
                }
            }
            if {$extend} {
                lappend run $inst
                continue
            }
            if {[llength $run] >= 3 && ![dict exists $seen [[lindex $run 0] getName]]} {
                foreach member $run { dict set seen [$member getName] 1 }
                lappend runs [list [get_full_name [$end pin]] $run]
            }
            set run {}
            if {$inst ne "NULL" && [eco_chain_is_buffer $inst]} { set run [list $inst] }
        }
    }
    set removed_total 0
    set groups_total 0
    foreach item $runs {
        lassign $item endpoint run
        set before [eco_path_slack $endpoint]
        # the groups of inner buffers to remove, each ended by a kept one
        set groups {}
        set group {}
        set last [eco_chain_inst_xy [lindex $run 0]]
        for {set index 1} {$index < [llength $run] - 1} {incr index} {
            set inst [lindex $run $index]
            set next [eco_chain_inst_xy [lindex $run [expr {$index + 1}]]]
            set span [expr {(abs([lindex $next 0] - [lindex $last 0]) + abs([lindex $next 1] - [lindex $last 1])) / double($dbu)}]
            if {[eco_chain_fixed $inst] || $span > $eco_chain_reach} {
                if {$group ne {}} { lappend groups [list $group $inst] }
                set group {}
                set last [eco_chain_inst_xy $inst]
            } else {
                lappend group $inst
            }
        }
        if {$group ne {}} { lappend groups [list $group [lindex $run end]] }
        set removed 0
        foreach entry $groups {
            lassign $entry group kept
            # the nets of the group, and their guides, before removal
            set nets {}
            foreach inst $group {
                foreach net [list [eco_chain_input $inst] [eco_chain_output $inst]] {
                    dict set nets [$net getName] $net
                }
            }
            set records {}
            dict for {name saved} [eco_guides_save $nets] {
                set records [concat $records $saved]
            }
            set names [lmap inst $group {$inst getName}]
            foreach name $names {
                if {[get_cells -quiet $name] eq ""} {
                    error "eco chain: buffer $name is not in the design"
                }
            }
            if {$names eq {}} {
                error "eco chain: empty group"
            }
            remove_buffers {*}$names
            foreach name $names {
                if {[$block findInst $name] ne "NULL"} {
                    error "eco chain: buffer $name was not removed"
                }
            }
            set net [eco_chain_input $kept]
            dict set ::eco_chain_guides [$net getName] $records
            # the net that remains is timed on its placement estimate, not
            # on the extracted part that it kept
            est::estimate_parasitic_net [get_nets [$net getName]]
            incr removed [llength $names]
            incr groups_total
        }
        incr removed_total $removed
        set after [eco_path_slack $endpoint]
        puts [format "eco chain: %d buffers, %d removed in %d groups, %s %.3f -> %.3f ns" \
            [llength $run] $removed [llength $groups] $endpoint [expr {$before * 1e9}] [expr {$after * 1e9}]]
    }
    return [list [llength $runs] $removed_total $groups_total]
}

# Drivers of nets over their slew or capacitance limit, sized up. The
# route stage's repair works on global routes, and nets that the detailed
# router laid longer come out over the limit; a buffer would split a routed
# net and have both parts laid again, so only the driver changes: for each
# net named in the violators report, the drive strengths of the driver's own
# cell family (nand2_1, nand2_2, ...) are tried in rising order and the first
# one that brings every pin of the net inside its limit stays, provided the
# worst setup slack through the driver does not fall below the lesser of
# its value before and the setup margin; where none clears the net, the one
# with the least slew under that same timing rule stays if it gains more
# than 10% of the overshoot, else the cell is left as it was. Clock nets are
# left to flow/eco_clock.tcl, and cells at the SRAMs' pins are untouched.
proc eco_net_worst {net} {
    # worst of slew over limit (ns) among the net's pins
    set worst -1e9
    foreach pin [get_pins -quiet -of_objects $net] {
        set slew [get_property $pin slew_max]
        if {$slew eq ""} continue
        set worst [expr {max($worst, $slew - $::eco_slew_limit)}]
    }
    return $worst
}
proc eco_through_slack {pin} {
    set ends [find_timing_paths -path_delay max -through $pin]
    if {$ends eq {}} {
        return 1e9
    }
    return [expr {[[lindex $ends 0] slack] * 1e9}]
}
proc eco_slew_drivers {report margin} {
    set text [read [set channel [open $report]]]
    close $channel
    set nets {}
    set section ""
    foreach line [split $text "\n"] {
        if {[regexp {^max (slew|capacitance)$} [string trim $line] -> section]} continue
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} [string trim $line] -> name]} continue
        if {$section eq ""} {
            error "eco slew: violator line before any section in $report: $line"
        }
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            # a port
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL"} {
            error "eco slew: pin $name has no database pin"
        }
        set dbnet [$iterm getNet]
        if {$dbnet eq "NULL" || [$dbnet getSigType] in {POWER GROUND CLOCK} ||
                [string match clknet_* [$dbnet getName]]} continue
        dict set nets [$dbnet getName] 1
    }
    set sized 0
    set left 0
    dict for {name _} $nets {
        set net [get_nets $name]
        set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $drivers] != 1} {
            incr left
            continue
        }
        set driver [lindex $drivers 0]
        set iterm [sta::sta_to_db_pin $driver]
        set inst [$iterm getInst]
        set cell_name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock] || [dict exists $::eco_untouched $cell_name] ||
                ![regexp {^(sky130_fd_sc_hd__[a-z0-9]+?)_([0-9]+)$} $master -> family drive]} {
            incr left
            continue
        }
        set candidates {}
        foreach lib_cell [get_lib_cells -quiet */${family}_*] {
            set cand [get_name $lib_cell]
            if {[regexp "^${family}_(\[0-9\]+)\$" $cand -> strength] && $strength > $drive &&
                    ![dict exists $candidates $strength] && ![get_property $lib_cell dont_use] &&
                    [[ord::get_db] findMaster $cand] ne "NULL"} {
                dict set candidates $strength $lib_cell
            }
        }
        set over [eco_net_worst $net]
        if {$over <= 0} continue
        set cell [get_cells $cell_name]
        set original [lindex [get_lib_cells */$master] 0]
        set timing [eco_through_slack $driver]
        set floor [expr {min($timing, $margin)}]
        set best ""
        set best_over $over
        foreach strength [lsort -integer [dict keys $candidates]] {
            replace_cell $cell [dict get $candidates $strength]
            set now [eco_net_worst $net]
            if {[eco_through_slack $driver] < $floor} continue
            if {$now <= 0} {
                set best $strength
                set best_over $now
                break
            }
            if {$now < $best_over} {
                set best $strength
                set best_over $now
            }
        }
        if {$best ne "" && ($best_over <= 0 || $over - $best_over > 0.1 * $over)} {
            replace_cell $cell [dict get $candidates $best]
            incr sized
            puts [format "eco slew: %s %s -> %s_%s, %.3f -> %.3f ns over" $cell_name $master $family $best \
                $over $best_over]
        } else {
            replace_cell $cell $original
            incr left
        }
    }
    return [list [dict size $nets] $sized $left]
}
set ::eco_slew_limit 0.75

# The violations that the route stage left, from its final report: the wires
# of every signal net named there are taken up and routed again.
set report $flow_dir/9_route_drc.rpt
if {![file exists $report]} {
    error "eco: the route stage's violation report $report is missing"
}
set drc_count 0
set drc_nets {}
set drc_boxes {}
set text [read [set channel [open $report]]]
close $channel
foreach line [split $text "\n"] {
    if {[string match "violation type:*" $line]} {
        incr drc_count
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
        foreach source [split [string trim $sources] " "] {
            if {[regexp {^net:(.+)$} $source -> name]} {
                set net [$block findNet $name]
                if {$net eq "NULL"} {
                    # a channel buffer's net, renamed above
                    set net [$block findNet [regsub {^(feed_[A-Za-z0-9_]+)\\?\[([0-9]+)\\?\]$} $name {\1_\2}]]
                }
                if {$net eq "NULL"} {
                    error "eco: the route report names net $name, which the database does not hold"
                }
                if {[$net getSigType] ni {POWER GROUND}} {
                    dict set drc_nets [$net getName] $net
                }
            }
        }
    } elseif {[regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer \S+$} $line -> x1 y1 x2 y2]} {
        lappend drc_boxes [list $x1 $y1 $x2 $y2]
    } elseif {[string trim $line] ne ""} {
        error "eco: unread line in $report: $line"
    }
}
if {[llength $drc_boxes] != $drc_count} {
    error "eco: $drc_count violations in $report, but [llength $drc_boxes] boxes"
}
puts "eco: the route left $drc_count violations, on [dict size $drc_nets] signal nets"

# The route stage's last violation stayed at one place from pass 27 to pass
# 59, and routing its two nets again in the ECO left it there, so the nets
# of every cell within 5 um of a violation that stands alone (no other
# violation within 10 um of its box) are taken up too. Where violations lie
# in a cluster, only their own nets are taken up: the router's later passes
# rip up the wires round each violation that stays, and the sweep took up
# 208 nets round 11 violations in bank 5's port spot of revision A, whose
# route then ran from 4,926 violations after its first pass to 176 after
# its fourteenth (runs/routability.rst). The search visits every cell for
# each violation, so it is made for a few violations only.
set dbu [$block getDbUnitsPerMicron]
set near_nets 0
if {$drc_count > 50} {
    puts "eco: $drc_count violations, too many to search for the cells near them"
    set drc_boxes {}
}
set alone_boxes {}
foreach box $drc_boxes {
    lassign $box x1 y1 x2 y2
    set others 0
    foreach other $drc_boxes {
        if {$other eq $box} continue
        lassign $other u1 v1 u2 v2
        if {$u2 >= $x1 - 10 && $u1 <= $x2 + 10 && $v2 >= $y1 - 10 && $v1 <= $y2 + 10} {
            incr others
        }
    }
    if {$others == 0} {
        lappend alone_boxes $box
    }
}
puts "eco: [llength $alone_boxes] of [llength $drc_boxes] violations stand alone"
foreach box $alone_boxes {
    lassign [lmap value $box {expr {round($value * $dbu)}}] x1 y1 x2 y2
    set margin [expr {5 * $dbu}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set cell [$inst getBBox]
        if {[$cell xMax] < $x1 - $margin || [$cell xMin] > $x2 + $margin ||
            [$cell yMax] < $y1 - $margin || [$cell yMin] > $y2 + $margin} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            if {![dict exists $drc_nets [$net getName]]} {
                dict set drc_nets [$net getName] $net
                incr near_nets
            }
        }
    }
}
puts "eco: $near_nets more nets at cells within 5 um of a violation that stands alone"
set antennas [check_antennas]
puts "eco: the route left $antennas nets over their antenna ratio"
if {!$timing_miss && !$electrical_miss && !$clock_miss && $drc_count == 0 && $antennas == 0} {
    puts "eco: no miss, database written unchanged"
    write_db $flow_dir/9_eco.odb
    exit
}

if {$timing_miss || $electrical_miss || $clock_miss} {
    # cells as they stand before repair, and the nets that carry wires
    set wired {}
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} {
            dict set wired [$net getName] 1
        }
    }
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
    }

    # Wire-buffer chains are thinned before the incremental global route:
    # removing a buffer inside it stops the router (GRT-0703, no segment
    # connects to the pin position). The net that remains of each group
    # loses its wire and takes the guides of the nets it replaced at once.
    set ::eco_chain_guides {}
    lassign [eco_path_chains $setup_margin 200] chain_runs chain_removed chain_groups
    puts "eco: $chain_runs wire-buffer chains on failing paths, $chain_removed buffers removed in $chain_groups groups"
    dict for {name records} $::eco_chain_guides {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        $net clearGuides
        foreach record $records {
            lassign $record layer via x1 y1 x2 y2 congested jumper term
            set box [odb::Rect]
            $box init $x1 $y1 $x2 $y2
            set guide [odb::dbGuide_create $net $layer $via $box $congested]
            $guide setIsJumper $jumper
            $guide setIsConnectedToTerm $term
        }
    }
    lassign [measure "after thinning chains"] setup hold

    # Setup is repaired by sizing only: rebuffering builds its trees from the
    # global routes of the incremental session and stopped there (RSZ-0074) on
    # a net that the routed database joins through its wires.
    global_route -start_incremental
    # clock buffers for clock-pin slew, port-register arrival and setup by
    # clock skew, ahead of the data repairs
    puts "eco: [eco_clock_repair] registers with a clock buffer put in front"
    puts "eco: [eco_macro_outputs $eco_macro_fraction] SRAM outputs given a buffer beside the pin"
    # Cells at the SRAMs' signal pins and their nets are left as they are
    # by the data repairs (the clock buffers above go on clock nets only and
    # need the registers free).
    # Sizing wire4562 on ebuf[1]'s read data took up the net from the
    # macro's pin dout1[28] with it, and the router laid it again through
    # guides 600 um long round the pin row (0.011 to 0.114 pF, setup at
    # u_engine/error_stage -0.704 ns); bank[2]'s din0[27] went from 0.021 to
    # 0.074 pF the same way (runs/routability.rst, ECO with no layer
    # adjustment).
    set macro_cells 0
    set macro_nets 0
    set ::eco_untouched {}
    set ::eco_untouched_nets {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            set_dont_touch [get_nets -quiet [$net getName]]
            lappend ::eco_untouched_nets [$net getName]
            incr macro_nets
            foreach other [$net getITerms] {
                set cell [$other getInst]
                if {[[$cell getMaster] isBlock]} continue
                set_dont_touch [get_cells [$cell getName]]
                dict set ::eco_untouched [$cell getName] 1
                incr macro_cells
            }
        }
    }
    puts "eco: $macro_nets nets at SRAM pins and $macro_cells cell pins on them left untouched"
    lassign [eco_slew_drivers $flow_dir/9_eco_before_electrical.rpt $setup_margin] slew_nets slew_sized slew_left
    puts "eco: $slew_nets nets over their slew or capacitance limit, $slew_sized drivers sized up, $slew_left left"
    lassign [measure "after slew sizing"] setup hold
    puts "eco: after slew sizing: [sta::max_slew_violation_count] pins over their slew limit, [sta::max_capacitance_violation_count] over their capacitance limit"

    # weak repeaters first, while every path is timed on the extracted
    # parasitics: after repair_timing the resized cells' nets are estimated
    # from placement, and the read path's repeaters, at -0.579 ns on the
    # route's wires, no longer showed as failing (routed: -0.408 ns)
    puts "eco: [eco_path_repeaters $setup_margin 40] weak repeaters sized up on failing paths"
    repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_buffer_removal \
        -skip_buffering -skip_gate_cloning
    # the hold on the SRAM-pin cells and nets is setup repair's only: hold
    # repair stops with RSZ-3009 (insertBufferBeforeLoads: no loads
    # specified) where a failing endpoint is a pin of a held cell (revision
    # B's ECO on d2d75e8: the scan input of bank 5's sram_din0[22], -0.003 ns
    # at the fast corner), and the database keeps no dont_touch (the antenna
    # stage connects diodes to those nets)
    foreach name $::eco_untouched_nets {
        unset_dont_touch [get_nets -quiet $name]
    }
    dict for {name _} $::eco_untouched {
        unset_dont_touch [get_cells $name]
    }
    # should the hold repair stop all the same, the endpoints that it leaves
    # are mended one at a time
    set hold_stopped [catch {repair_timing -hold -hold_margin $hold_margin -skip_buffer_removal} message]
    if {$hold_stopped} {
        puts "eco: hold repair stopped: $message"
        puts "eco: [eco_hold_mend $hold_margin] hold endpoints given a delay cell in front"
    }

    # lock every cell that repair left alone, legalize the rest, release the lock
    set held {}
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} {
            lappend changed $inst
            continue
        }
        lassign [dict get $before $name] master location status
        if {[[$inst getMaster] getName] ne $master} {
            lappend changed $inst
            continue
        }
        if {$status eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # nets whose pins changed or moved lose their wires
    set moved 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [lindex [dict get $before $name] 1] ne [$inst getLocation]} {
            if {[lsearch -exact $changed $inst] < 0} {
                lappend changed $inst
                incr moved
            }
        }
    }
    set nets {}
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            dict set nets [$net getName] $net
        }
    }
    # the nets that remain of thinned chains (their buffers are gone, so
    # no changed cell names them if the buffers at their ends stayed as
    # they were)
    dict for {name records} $::eco_chain_guides {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "eco chain: net $name that remains of a chain is not in the database"
        }
        dict set nets $name $net
    }
    set lost 0
    dict for {name net} $nets {
        if {[dict exists $::eco_chain_guides $name]} continue
        if {[dict exists $wired $name] && [$net getWire] eq "NULL"} {
            incr lost
        }
    }
    puts "eco: $lost nets at changed cells lost their wires during repair"
    # the route stage's guides of these nets (flow/eco_guides.tcl)
    set saved_guides [eco_guides_save $nets]
    # the output net of a buffer put in front of some pins of a net (an
    # SRAM output's buffer, flow/eco_clock.tcl's clock buffers) takes the
    # route stage's guides of that net, which pass by every one of those
    # pins; the incremental route planned eco_clock_8's net, two register
    # clock pins in bank 5's port, round a 700 um loop west and north
    # (2.2 ns of clock-pin slew at the typical corner after the route)
    foreach pair $::eco_guide_pairs {
        lassign $pair from_net out_net
        if {[dict exists $saved_guides $from_net]} {
            dict set saved_guides $out_net [dict get $saved_guides $from_net]
        }
    }
    # a thinned chain's net takes the guides of all the nets it replaced
    dict for {name records} $::eco_chain_guides {
        dict set saved_guides $name $records
    }
    set taken 0
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr taken
        }
    }
    puts "eco: [llength $changed] cells new, resized or moved ($moved moved by legalizing), [dict size $nets] nets at them, wires of $taken taken up"
    global_route -end_incremental -allow_congestion
    # how far legalization moved a cell of each net: the saved guides reach
    # that much farther (flow/eco_guides.tcl)
    set moved_by {}
    set farthest 0
    dict for {name net} $nets {
        foreach iterm [$net getITerms] {
            set cell [$iterm getInst]
            if {![dict exists $before [$cell getName]]} continue
            lassign [lindex [dict get $before [$cell getName]] 1] x0 y0
            lassign [$cell getLocation] x1 y1
            set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
            if {$distance > 0 && (![dict exists $moved_by $name] || $distance > [dict get $moved_by $name])} {
                dict set moved_by $name $distance
                set farthest [expr {max($farthest, $distance)}]
            }
        }
    }
    puts [format "eco: %d nets with a cell moved by legalizing, %.1f um the farthest" \
        [dict size $moved_by] [expr {double($farthest) / [$block getDbUnitsPerMicron]}]]
    lassign [eco_guides_restore $nets $saved_guides $moved_by] kept planned
    puts "eco: $kept nets routed again within the route stage's guides, $planned within new ones"
}

# wires of the nets at the route's violations
set taken 0
dict for {name net} $drc_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr taken
    }
}
puts "eco: wires of $taken nets at the route's violations taken up"
global_connect

write_db $flow_dir/9_eco_pre.odb

# The route runs in sessions of its own, with a take-up list for pins
# without access point (flow/eco_route_rounds.tcl).
source flow/eco_route_rounds.tcl
lassign [eco_route_rounds $flow_dir $block $flow_dir/9_eco_route.log eco] round takeup
puts "eco: routed in round $round, [llength $takeup] nets taken up for pins without access point"
