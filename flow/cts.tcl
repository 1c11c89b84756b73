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
# the inverter that it picks for them has no layout in the platform. The builder's dummy loads are off, since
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

# each SRAM clock pin on the nearest leaf of the ungated clk_core tree that
# clocks registers
set leaf_drivers {}
foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__clkbuf_* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || ![string match clknet_leaf_* [$net getName]]} continue
    set flops 0
    foreach sink [$net getITerms] {
        if {[string match sky130_fd_sc_hd__*df* [[[$sink getInst] getMaster] getName]]} {
            incr flops
        }
    }
    if {$flops > 0} {
        lappend leaf_drivers $inst
    }
}
proc clock_root_of {inst} {
    set seen 0
    while {$seen < 64} {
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
        incr seen
    }
    return 0
}
set core_leaves {}
foreach inst $leaf_drivers {
    if {[clock_root_of $inst]} {
        lappend core_leaves $inst
    }
}
if {[llength $core_leaves] == 0} {
    error "cts: no leaf buffer of the clk_core tree found"
}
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
    $iterm connect [[$nearest findITerm X] getNet]
    puts [format "cts: %s/%s on %s, %.0f um away" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
        [$nearest getName] [expr {$best / double($dbu)}]]
}

# The builder balances each listed net on its own, so a register behind a
# clock gate sees the gate and its subtree on top of the free registers'
# latency. The free register tree is delayed by the mean depth difference,
# counted in clock cells from the centre.
proc clock_depth {iterm} {
    set depth 0
    set net [$iterm getNet]
    while {$net ne "NULL" && [$net getName] ne [$::centre_net getName] && $depth < 64} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return -1
        }
        incr depth
        set net [[[$driver getInst] findITerm [expr {[string match *sdlclkp* [[[$driver getInst] getMaster] getName]] ? "CLK" : "A"}]] getNet]
    }
    return [expr {$net eq "NULL" ? -1 : $depth}]
}
proc behind_gate {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL" && [$net getName] ne [$::centre_net getName]} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set cell [[[$driver getInst] getMaster] getName]
        if {[string match *sdlclkp* $cell]} {
            return 1
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}
set depth_sum [dict create free 0 gated 0]
set depth_count [dict create free 0 gated 0]
foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__*df* [[$inst getMaster] getName]]} continue
    set clock_pin [$inst findITerm CLK]
    set depth [clock_depth $clock_pin]
    if {$depth < 0} continue
    set kind [expr {[behind_gate $clock_pin] ? "gated" : "free"}]
    dict incr depth_sum $kind $depth
    dict incr depth_count $kind
}
set free_depth [expr {double([dict get $depth_sum free]) / max(1, [dict get $depth_count free])}]
set gated_depth [expr {double([dict get $depth_sum gated]) / max(1, [dict get $depth_count gated])}]
set extra [expr {int(round($gated_depth - $free_depth))}]
puts [format "cts: %d free registers at %.2f clock cells, %d gated at %.2f, %d cells added to the free tree" \
    [dict get $depth_count free] $free_depth [dict get $depth_count gated] $gated_depth $extra]
set free_root ""
foreach iterm [$centre_net getITerms] {
    if {[$iterm isInputSignal] && [string match clkbuf_regs_* [[$iterm getInst] getName]]} {
        set free_root $iterm
    }
}
if {$extra > 0 && $free_root ne ""} {
    set root_box [[$free_root getInst] getBBox]
    set driver_net $centre_net
    for {set stage 1} {$stage <= $extra} {incr stage} {
        set buffer [odb::dbInst_create $block $trunk_master clk_core_free_delay_buffer_$stage]
        $buffer setLocation [$root_box xMin] [$root_box yMin]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $driver_net
        set net [odb::dbNet_create $block clk_core_free_delay_$stage]
        $net setSigType CLOCK
        [$buffer findITerm X] connect $net
        set driver_net $net
    }
    $free_root disconnect
    $free_root connect $driver_net
} elseif {$extra > 0} {
    puts "cts: no separate free register tree found, none added"
}
global_connect

detailed_placement
global_connect

# constraints again with the tree built, so that port delays follow the mean
# arrival at the registers
set ::clock_tree_built 1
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
repair_timing -setup -skip_pin_swap -repair_tns 100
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
