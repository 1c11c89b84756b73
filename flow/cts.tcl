set flow_dir $::env(PTU_FLOW_DIR)
read_db $flow_dir/6_stitch.odb
source flow/views.tcl
source $flow_dir/floorplan.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_routing_layers -signal met1-met4 -clock met3-met4

set ::ptu_test_pins_free 1
read_sdc constraints/func.sdc

# SRAM clock pins off the tree. The tree builder would give the macros a tree
# of their own, balanced by insertion delay, so they are hung on the register
# tree once it is built.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach name {clk0 clk1} {
        set iterm [$inst findITerm $name]
        lappend sram_clock_pins $iterm
        $iterm disconnect
    }
}
puts "cts: [llength $sram_clock_pins] SRAM clock pins held off the tree"

# clk_core trunk from the west pin to the block centre along the middle region
set clock_port [$block findBTerm clk_core]
set root_net [$clock_port getNet]
set sinks [$root_net getITerms]
set port_box [$clock_port getBBox]
set trunk_y [expr {($plan_south_top + $plan_north_y) / 2.0}]
set trunk_start [expr {[$port_box xMax] / double($dbu)}]
set trunk_end [expr {$plan_core_left + $plan_core_width / 2.0}]
set trunk_buffers 4
set trunk_step [expr {($trunk_end - $trunk_start) / $trunk_buffers}]
set trunk_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set driver_net $root_net
for {set stage 1} {$stage <= $trunk_buffers} {incr stage} {
    set x [expr {$trunk_start + $stage * $trunk_step - 5.0}]
    set buffer [odb::dbInst_create $block $trunk_master clk_core_trunk_buffer_$stage]
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($trunk_y * $dbu)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $driver_net
    set net [odb::dbNet_create $block clk_core_trunk_$stage]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    set driver_net $net
}
foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $driver_net
}
global_connect
set centre_net $driver_net
puts [format "cts: trunk of %d buffers, %.1f um to (%.1f, %.1f)" $trunk_buffers \
    [expr {$trunk_end - $trunk_start}] $trunk_end $trunk_y]

# trees below the centre, below clk_ring and below every clock gate. A gated
# net is built only when it is listed. The builder's dummy loads are off, since
# the inverter that it picks for them has no layout in the platform.
set tree_nets [list [$centre_net getName] [[[$block findBTerm clk_ring] getNet] getName]]
foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
        lappend tree_nets [$gated getName]
    }
}
puts "cts: [llength $tree_nets] clock nets get a tree"

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
clock_tree_synthesis -clk_nets [join $tree_nets " "] \
    -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    -sink_clustering_enable \
    -obstruction_aware \
    -dont_use_dummy_load

# each SRAM clock pin gets a buffer of its own beside the pin, fed from the
# net above the nearest register leaf, so that the pin sees a short wire and
# about the leaf's latency
set leaf_drivers {}
foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__clkbuf_* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || ![string match clknet_leaf_* [$net getName]]} continue
    foreach sink [$net getITerms] {
        if {[string match sky130_fd_sc_hd__*df* [[[$sink getInst] getMaster] getName]]} {
            lappend leaf_drivers $inst
            break
        }
    }
}
proc clock_root_of {inst} {
    for {set seen 0} {$seen < 64} {incr seen} {
        set net [[$inst findITerm A] getNet]
        if {[$net getName] eq [$::centre_net getName]} {
            return 1
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set inst [$driver getInst]
        if {![string match sky130_fd_sc_hd__clkbuf_* [[$inst getMaster] getName]]} {
            return 0
        }
    }
    return 0
}
set core_leaves [lmap inst $leaf_drivers {expr {[clock_root_of $inst] ? $inst : [continue]}}]
if {[llength $core_leaves] == 0} {
    error "cts: no leaf buffer of the clk_core tree found"
}
set sram_buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8]
set index 0
foreach iterm $sram_clock_pins {
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest ""
    set best 1e18
    foreach inst $core_leaves {
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $inst
        }
    }
    set feed [[$nearest findITerm A] getNet]
    set buffer [odb::dbInst_create $block $sram_buffer_master sram_clock_buffer_$index]
    set net [odb::dbNet_create $block sram_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm X] connect $net
    $iterm connect $net
    set macro_box [[$iterm getInst] getBBox]
    set x [expr {min(max($pin_x, [$macro_box xMin] - 8000), [$macro_box xMax] + 2000)}]
    set y [expr {min(max($pin_y, [$macro_box yMin] - 8000), [$macro_box yMax] + 2000)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s/%s on its own buffer, fed from above %s" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] [$nearest getName]]
    incr index
}
global_connect
detailed_placement
global_connect

# Balance by measured latency. The builder balances each net on its own, so
# a register behind a clock gate sees the gate and its subtree on top of the
# free registers' latency, and the engine's one gate carries a deep subtree.
# Each group (the free registers, each gate's registers, each SRAM pin) is
# timed at the slow corner on placement wires. The engine's gate moves up the
# tree while it is late, then every group more than 0.1 ns early gets delay
# buffers at its root, one for each 0.3 ns that it lies before the latest
# group of the first timing, so that no group ends up later than that. The
# free tree goes first, because the SRAM pins' buffers hang inside it.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
proc clock_group {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        if {[string match sram_clock_buffer_* [$inst getName]]} {
            return [$inst getName]
        }
        if {[$net getName] eq [$::centre_net getName]} {
            return free
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}
set group_pins {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set pins [list [$inst findITerm clk0] [$inst findITerm clk1]]
    } elseif {[string match sky130_fd_sc_hd__*df* [$master getName]]} {
        set pins [list [$inst findITerm CLK]]
    } else {
        continue
    }
    foreach iterm $pins {
        set group [clock_group $iterm]
        if {$group ne ""} {
            dict lappend group_pins $group [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
    }
}
proc group_latency {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}
proc group_means {} {
    estimate_parasitics -placement
    set means {}
    dict for {group pins} $::group_pins {
        dict set means $group [group_latency $pins]
    }
    return $means
}
set free_root ""
foreach iterm [$centre_net getITerms] {
    if {[$iterm isInputSignal] && [string match clkbuf_regs_* [[$iterm getInst] getName]]} {
        set free_root $iterm
    }
}
if {$free_root eq ""} {
    error "cts: the root of the free register tree is not on [$centre_net getName]"
}
proc group_root {group} {
    if {$group eq "free"} {
        return $::free_root
    }
    set inst [$::block findInst $group]
    return [$inst findITerm [expr {[string match *sdlclkp* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
}
set engine_gates [lmap group [dict keys $group_pins] {expr {[string match u_engine/* $group] ? $group : [continue]}}]
set delay_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_4]
set delay_count 0
set stage_delay 0.3
for {set round 0} {$round < 5} {incr round} {
    set means [group_means]
    if {$round == 0} {
        set latest -1e9
        dict for {group mean} $means {
            puts [format "cts: before balance %-50s mean %.3f ns" $group $mean]
            if {$group ni $engine_gates} {
                set latest [expr {max($latest, $mean)}]
            }
        }
    }
    set moves 0
    foreach group $engine_gates {
        if {[dict get $means $group] <= $latest + 0.1} continue
        set root [group_root $group]
        set driver [[$root getNet] getFirstOutput]
        if {$driver eq "NULL" || [[$root getNet] getName] eq [$centre_net getName]} continue
        set parent [[[$driver getInst] findITerm A] getNet]
        $root disconnect
        $root connect $parent
        incr moves
    }
    set inserted 0
    dict for {group mean} $means {
        set count [expr {int(round(($latest - $mean) / $stage_delay))}]
        if {$count <= 0 || ($round == 0) != ($group eq "free")} continue
        set root [group_root $group]
        set box [[$root getInst] getBBox]
        for {set stage 0} {$stage < $count} {incr stage} {
            set buffer [odb::dbInst_create $block $delay_master clock_delay_buffer_$delay_count]
            set net [odb::dbNet_create $block clock_delay_$delay_count]
            $net setSigType CLOCK
            [$buffer findITerm A] connect [$root getNet]
            [$buffer findITerm X] connect $net
            $root disconnect
            $root connect $net
            $buffer setLocation [$box xMin] [$box yMin]
            $buffer setPlacementStatus PLACED
            incr delay_count
            incr inserted
        }
    }
    puts [format "cts: balance round %d, latest group %.3f ns, %d engine gates moved up, %d delay buffers" \
        $round $latest $moves $inserted]
    if {$round > 0 && $moves == 0 && $inserted == 0} break
    global_connect
    detailed_placement
}
set means [group_means]
foreach group [lsort [dict keys $means]] {
    puts [format "cts: group %-50s %5d pins, mean %.3f ns" $group [llength [dict get $group_pins $group]] [dict get $means $group]]
}
global_connect

# constraints again with the tree built, so that port delays follow the mean
# arrival at the registers
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 3
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3

# repair after the tree: setup at both corners, then hold, which binds at the
# fast corner, with a margin for the routing that follows
repair_clock_nets
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap -skip_buffer_removal -repair_tns 100
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement -verbose
global_connect
write_db $flow_dir/7_cts.odb

estimate_parasitics -placement
report_clock_skew -digits 3 > $flow_dir/7_cts_skew.rpt
report_checks -scenes slow -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 > $flow_dir/7_cts_setup.rpt
report_checks -scenes fast -path_delay min -group_path_count 10 -format full_clock_expanded -digits 3 \
    > $flow_dir/7_cts_hold.rpt
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_design_area
