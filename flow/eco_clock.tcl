# Clock changes of the ECO stage (sourced by flow/eco.tcl), on the routed
# database with its extracted parasitics. Each change is a clock buffer put
# in front of a group of register clock pins on one clock net
# (insert_buffer -load_pins), placed at the pins' centre; flow/eco.tcl then
# legalizes the new cells with every other cell locked and routes their nets.
#
# 1. Clock-pin slew. The sign-off bound is 150 ps at the typical corner. On
#    the first routed layout 17 register clock pins of one leaf net read up to
#    388 ps: the tree builder had put sinks 700 um apart on one leaf
#    (clknet_leaf_224, runs/signoff_closure.rst). On a net with a register
#    clock pin over 135 ps, the register clock pins are grouped by squares of
#    150 um and each group gets a buffer at its centre, so that the net's
#    driver sees only the buffers' inputs and each buffer a short net.
# 2. Port-register arrival. Registers on port paths (flow/port_registers.tcl)
#    must lie within 0.5 ns of their clock's mean arrival at every corner; at
#    the slow corner one stood 0.526 ns early, the first register of scan
#    chain 6. Each clk_core port register whose late arrival at the slow
#    corner is more than 0.45 ns before the mean late arrival of all clk_core
#    registers is delayed by a buffer. (The late arrival carries the 5% late
#    derate, so 0.45 ns there is about 0.43 ns without it.)
# 3. Setup by clock skew. A flip-flop that misses setup at its data pin while
#    the paths that it starts have at least 0.6 ns of slack gets its clock
#    later by a buffer (0.34 to 0.44 ns at the slow corner for clkbuf_2 to
#    clkbuf_8 at their group loads, by the Liberty tables). Clock gates and
#    latches are left, and port registers unless their late arrival stays
#    within 0.45 ns of the mean after the step. The worst path of the first sign-off
#    came from an SRAM's read data across 14 wire buffers into the engine's
#    error_stage registers, whose own outputs have slack.
# In 2 and 3 the registers of one net are grouped by squares of 50 um and
# each group gets a buffer of its own: a bank port's word lies in a column
# over 350 um high, and one clkbuf_2 at the centre of two of its registers
# 168 um apart (bank[5].u_bank_port/slots[1].words[0].value[17] and
# value[26]) drove them at 317 ps of clock-pin slew at the typical corner.
# A buffer drives one register pin as clkbuf_2 and more as clkbuf_4 or
# clkbuf_8.
# The hold misses that the later clocks cause are repaired by the hold
# repair that follows in flow/eco.tcl.

source flow/port_registers.tcl

set eco_clock_slew_bound 0.135
set eco_clock_early 0.45
set eco_clock_skew_need 0.6
set eco_clock_skew_step 0.44

proc eco_clock_typical_slew {pin} {
    set vertex [lindex [$pin vertices] 0]
    set scene [sta::find_scene typical]
    set worst 0.0
    foreach edge {rise fall} {
        set worst [expr {max($worst, [$vertex slew_scenes_string $edge [list $scene] max 0 6])}]
    }
    return $worst
}

# register clock pins (flip-flops, not macros) with the instance and the net
proc eco_clock_register_pins {args} {
    set found {}
    foreach pin [all_registers -edge_triggered -clock_pins {*}$args] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[[$inst getMaster] isBlock]} continue
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        lappend found [list $pin $inst $iterm]
    }
    return $found
}

proc eco_clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc eco_clock_centre {insts} {
    set x 0.0
    set y 0.0
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach inst $insts {
        lassign [$inst getLocation] ix iy
        set x [expr {$x + double($ix) / $dbu}]
        set y [expr {$y + double($iy) / $dbu}]
    }
    set n [llength $insts]
    return [list [format %.3f [expr {$x / $n}]] [format %.3f [expr {$y / $n}]]]
}

proc eco_clock_cell {count} {
    if {$count == 1} {
        return sky130_fd_sc_hd__clkbuf_2
    } elseif {$count <= 12} {
        return sky130_fd_sc_hd__clkbuf_4
    }
    return sky130_fd_sc_hd__clkbuf_8
}

# one buffer in front of the listed clock pins (iterms) of one net
set eco_clock_count 0
proc eco_clock_insert {net iterms reason} {
    global eco_clock_count
    set block [ord::get_db_block]
    set insts [lmap iterm $iterms {$iterm getInst}]
    set pins [lmap iterm $iterms {get_pins [$iterm getName /]}]
    set name eco_clock_${eco_clock_count}_
    incr eco_clock_count
    set cell [eco_clock_cell [llength $iterms]]
    # with one load pin the command takes the pin's net from the pin and
    # refuses -net
    set on_net [expr {[llength $pins] > 1 ? [list -net [get_nets [$net getName]]] : {}}]
    set result [insert_buffer -buffer_cell $cell {*}$on_net -load_pins $pins \
        -location [eco_clock_centre $insts] -buffer_name $name -net_name ${name}_net]
    # the name given gets a number appended; the command returns the instance
    set new [sta::sta_to_db_inst $result]
    # (with one load pin, inside the pin's module: bank[4].u_sequencer/eco_clock_2_8171)
    if {$new eq "NULL" || ![string match ${name}* [lindex [split [$new getName] /] end]]} {
        error "eco clock: insert_buffer made no instance for $name (returned '$result', [expr {$new eq "NULL" ? "no instance" : [$new getName]}])"
    }
    set out [[$new findITerm X] getNet]
    $out setSigType CLOCK
    # the new net is laid within the guides of the net it leaves (flow/eco.tcl)
    lappend ::eco_guide_pairs [list [$net getName] [$out getName]]
    puts "eco clock: [$new getName] ($cell) on [$net getName] before [llength $iterms] clock pins: $reason"
}

# one buffer for each square of 50 um that holds clock pins (iterms) of
# the net
set eco_clock_group_um 50.0
proc eco_clock_insert_grouped {net iterms reason} {
    global eco_clock_group_um
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set squares {}
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        set key [expr {int($x / ($eco_clock_group_um * $dbu))}],[expr {int($y / ($eco_clock_group_um * $dbu))}]
        dict lappend squares $key $iterm
    }
    dict for {key group} $squares {
        eco_clock_insert $net $group $reason
    }
}

# counts of what the changes below would act on
proc eco_clock_survey {} {
    global eco_clock_slew_bound eco_clock_early
    set slow_pins 0
    foreach entry [eco_clock_register_pins] {
        if {[eco_clock_typical_slew [lindex $entry 0]] > $eco_clock_slew_bound} {
            incr slow_pins
        }
    }
    set early 0
    set ports [port_register_instances]
    set entries [eco_clock_register_pins -clock clk_core]
    set arrivals [lmap entry $entries {get_property [lindex $entry 0] arrival_max_rise}]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    foreach entry $entries arrival $arrivals {
        if {$arrival < $mean - $eco_clock_early && [dict exists $ports [get_full_name [[lindex $entry 0] instance]]]} {
            incr early
        }
    }
    puts [format "eco clock: %d register clock pins over %.0f ps of slew at the typical corner; %d clk_core port registers (of %d registers on port paths) more than %.2f ns before the mean late arrival (%.3f ns) at the slow corner" \
        $slow_pins [expr {$eco_clock_slew_bound * 1000}] $early [dict size $ports] $eco_clock_early $mean]
    return [expr {$slow_pins + $early}]
}

proc eco_clock_repair {} {
    global eco_clock_slew_bound eco_clock_early eco_clock_skew_need eco_clock_skew_step
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set moved {}

    # 1. clock-pin slew: on each clock net with a register clock pin over
    # the bound, every register clock pin of the net goes behind a buffer of
    # its own group, the groups being squares of 150 um; a net whose pins
    # all lie in one square is left (its length is not the cause)
    set slow_nets {}
    foreach entry [eco_clock_register_pins] {
        lassign $entry pin inst iterm
        if {[eco_clock_typical_slew $pin] > $eco_clock_slew_bound} {
            dict set slow_nets [[$iterm getNet] getName] 1
        }
    }
    foreach name [dict keys $slow_nets] {
        set net [$block findNet $name]
        if {[eco_clock_driver $net] eq "NULL"} {
            error "eco clock: clock net $name has no driver"
        }
        set squares {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || [[[$iterm getInst] getMaster] isBlock]} continue
            if {[[$iterm getMTerm] getName] ni {CLK CLK_N}} continue
            lassign [[$iterm getInst] getLocation] x y
            set key [expr {int($x / (150.0 * $dbu))}],[expr {int($y / (150.0 * $dbu))}]
            dict lappend squares $key $iterm
        }
        if {[dict size $squares] < 2} {
            puts "eco clock: $name has clock pins over the slew bound within one square of 150 um, left"
            continue
        }
        dict for {key iterms} $squares {
            eco_clock_insert $net $iterms "clock-pin slew over the bound on a net that spans [dict size $squares] squares of 150 um"
            foreach iterm $iterms { dict set moved [[$iterm getInst] getName] 1 }
        }
    }

    # 2. early clk_core port registers at the slow corner, by net
    set ports [port_register_instances]
    set entries [eco_clock_register_pins -clock clk_core]
    set arrivals [lmap entry $entries {get_property [lindex $entry 0] arrival_max_rise}]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set groups {}
    foreach entry $entries arrival $arrivals {
        lassign $entry pin inst iterm
        if {$arrival >= $mean - $eco_clock_early} continue
        if {![dict exists $ports [get_full_name [$pin instance]]]} continue
        if {[dict exists $moved [$inst getName]]} continue
        dict lappend groups [[$iterm getNet] getName] $iterm
    }
    dict for {name iterms} $groups {
        eco_clock_insert_grouped [$block findNet $name] $iterms [format "late arrival more than %.2f ns before the mean %.3f ns" $eco_clock_early $mean]
        foreach iterm $iterms { dict set moved [[$iterm getInst] getName] 1 }
    }

    # 3. setup by clock skew: registers that miss at a data pin and whose
    # output pins have slack for the added delay
    # the path ends are read out first: a later timing query frees them
    set groups {}
    set misses {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                          -slack_max 0.0] {
        lappend misses [list [get_full_name [$path_end pin]] [$path_end slack]]
    }
    puts "eco clock: [llength $misses] endpoints that miss setup"
    foreach miss $misses {
        lassign $miss pin_name miss_slack
        set pin [get_pins -quiet $pin_name]
        if {$pin eq ""} continue
        # data and enable pins only: this session leaves scan_en and
        # test_mode free, so that it also times scan data (SCD) and scan
        # enable (SCE) paths at the func period, which no sign-off mode does
        if {[get_property $pin lib_pin_name] ni {D DE}} continue
        set sta_inst [$pin instance]
        if {$sta_inst eq "NULL"} continue
        set inst [sta::sta_to_db_inst $sta_inst]
        if {[[$inst getMaster] isBlock] || [dict exists $moved [$inst getName]]} continue
        # flip-flops only: a clock gate's or a latch's clock would move every
        # register behind it; port registers keep their place in the window
        if {![string match {sky130_fd_sc_hd__*df*} [[$inst getMaster] getName]]} continue
        set clock_iterm NULL
        set output_slack 1e9
        foreach iterm [$inst getITerms] {
            set terminal [[$iterm getMTerm] getName]
            if {$terminal in {CLK CLK_N}} {
                set clock_iterm $iterm
            } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set slack [get_property [get_pins [$iterm getName /]] slack_max]
                set output_slack [expr {min($output_slack, $slack)}]
            }
        }
        if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} continue
        # A port register goes later only where its late arrival stays
        # within eco_clock_early of the mean after the largest step (0.44
        # ns). Revision B's input bc_err_data[8] reached
        # u_ingress/report_dropped at -0.512 ns after its ECO of 9f2dcdb: the
        # input delay counts from the mean late arrival (7.19 ns), and the
        # register's clock, an input-port register's, was captured at 6.14
        # ns (its early arrival).
        if {[dict exists $ports [get_full_name $sta_inst]]} {
            set arrival [get_property [get_pins [$clock_iterm getName /]] arrival_max_rise]
            if {$arrival + $eco_clock_skew_step > $mean + $eco_clock_early} {
                puts [format "eco clock: port register %s misses setup by %.3f ns; its clock at %.3f ns has no room in the window, left" \
                    [$inst getName] [expr {$miss_slack * 1e9}] $arrival]
                continue
            }
        }
        set need $eco_clock_skew_need
        if {$output_slack < $need} {
            puts [format "eco clock: %s misses setup by %.3f ns; its outputs have %.3f ns, less than %.2f, left" \
                [$inst getName] [expr {$miss_slack * 1e9}] $output_slack $need]
            continue
        }
        dict set moved [$inst getName] 1
        dict lappend groups [[$clock_iterm getNet] getName] $clock_iterm
    }
    dict for {name iterms} $groups {
        eco_clock_insert_grouped [$block findNet $name] $iterms "setup missed at the data pin, outputs with slack"
    }
    return [dict size $moved]
}
