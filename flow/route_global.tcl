set flow_dir $::env(PTU_FLOW_DIR)
read_db $flow_dir/7_cts.odb
source flow/views.tcl
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

set ::clock_tree_built 1
set ::ptu_test_pins_free 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# signals on met1 to met4, clocks on met3 and met4. The adjustments keep room
# for pin access on met1 and met2, where every cell pin and the macros' own
# shapes take tracks. They are kept small: the global router charges an
# overflowed edge little more for each further net, and the edges over the
# macros, which have no free track at all, took the nets that found the
# channels full. With 0.45, 0.35, 0.1 and 0.1 the first global route of the
# 24% layout left 12,760 overflow, most of it over the macros, and the
# detailed router then drew those nets across the macros' own metal; with
# 0.2, 0.1, 0 and 0 it left 459 (runs/routability.rst).
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.2
set_global_routing_layer_adjustment met2 0.1
set_global_routing_layer_adjustment met3 0.0
set_global_routing_layer_adjustment met4 0.0
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# The tree's root nets carry a wide-spacing rule. On this congested layout the
# router gave the rule up net by net, each time after a full round of
# congestion passes, so it is taken off before routing.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}

# Constant nets: synthesis gives each module one tie cell, and in the engine
# one conb_1 drove 319 pins over 1.5 pF; on the routed layout its pins read
# 4.3 ns of slew at the slow corner (runs/signoff_closure.rst). Each load now
# gets a tie cell of its own beside it.
foreach port {LO HI} {
    repair_tie_fanout -separation 5 [lindex [get_lib_pins */sky130_fd_sc_hd__conb_1/$port] 0]
}
detailed_placement
check_placement -verbose

pin_access
# Five congestion passes only: on this layout more passes raise the overflow
# (245,209 after 5, 386,206 after 50 in the first trial) and take 20 minutes.
global_route -congestion_iterations 5 -congestion_report_file $flow_dir/8_groute_congestion_first.rpt \
    -allow_congestion -verbose

# setup and hold repair on global-route parasitics, then a second global
# route of the repaired netlist. Repair inside an incremental global route
# made no progress in ten minutes on this netlist.
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
# Slew and capacitance on global-route parasitics, with a margin: repair on
# placement estimates alone left 7,678 pins over the 0.75 ns slew limit at the
# slow corner of the routed layout, nearly all of them between 0.75 and
# 0.9 ns, that is within 20% of the limit (runs/signoff_closure.rst).
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -skip_pin_swap -skip_buffer_removal
repair_timing -hold -hold_margin 0.05 -skip_buffer_removal
detailed_placement
check_placement -verbose
global_route -congestion_iterations 5 -congestion_report_file $flow_dir/8_groute_congestion_repair.rpt \
    -allow_congestion -verbose

# Antennas are repaired here, on the global routes, with diodes and jumpers.
# Diodes placed after the detailed route set the ECO's route back to 42,319
# violations, and jumpers do not act on detailed wires (runs/routability.rst).
# A trial of three rounds here left 10 of 1,170 nets. No ratio margin: on
# the first routed layout the check on global routes found 1,170 nets and the
# check on the detailed wires 1,076, so the global routes do not understate
# the ratios; a margin of 30% took 7,014 diodes in five rounds where three
# rounds without took 2,827, and those 2,827 already slowed the detailed
# route (183 violations after pass 15 against 16 after pass 14 without).
# -allow_congestion: without it the repair stops at the first overflowed edge
# (GRT-0232).
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -allow_congestion
check_placement -verbose

# Nets with a guide that runs inside a macro, more than 10 um from its edge,
# on a signal layer: the macro obstructs met1 and met2 whole and met3 and
# met4 but for strips at its edges, so the detailed router can only draw such
# a net across the macro's own metal.
proc guides_over_macros {tag} {
    set block [ord::get_db_block]
    set margin [expr {10 * [$block getDbUnitsPerMicron]}]
    set inner {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend inner [list [expr {[$box xMin] + $margin}] [expr {[$box yMin] + $margin}] \
                [expr {[$box xMax] - $margin}] [expr {[$box yMax] - $margin}]]
        }
    }
    set names {}
    foreach net [$block getNets] {
        foreach guide [$net getGuides] {
            if {[[$guide getLayer] getName] ni {met1 met2 met3 met4}} continue
            set box [$guide getBox]
            foreach area $inner {
                lassign $area x1 y1 x2 y2
                if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
                    lappend names "[$net getName] ([$net getSigType])"
                    break
                }
            }
            if {[lindex $names end] eq "[$net getName] ([$net getSigType])"} break
        }
    }
    puts "route global: $tag, [llength $names] nets with guides inside a macro: [join $names {, }]"
}

# The antenna repair routes the nets that it gives diodes again, and those
# routes are not held to the edges' capacities: on revision B of the netlist
# of de130c6 it drew clknet_2_3_0_clk_core_trunk_4, whose buffer stands in
# the middle region below bank 5's macro and whose nine loads lie in the
# north strip, straight over that macro on met4, where the macro leaves no
# track and the global route before it had put no net; the detailed router
# then drew the net on met1 and met2 through the macro and traded those
# shorts from pass 0 to pass 22. So every net is routed again, diodes
# included, by a global route whose overflow is reported, and the guides
# that the detailed router follows are that route's.
guides_over_macros "after the antenna repair"
global_route -congestion_iterations 5 -congestion_report_file $flow_dir/8_groute_congestion.rpt \
    -allow_congestion -verbose
guides_over_macros "after the last global route"
write_db $flow_dir/8_groute.odb

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_checks -scenes slow -path_delay max -group_path_count 10 -digits 3 > $flow_dir/8_groute_setup.rpt
report_checks -scenes fast -path_delay min -group_path_count 10 -digits 3 > $flow_dir/8_groute_hold.rpt

save_image -width 1200 -display_option {Nets/* false} -display_option {Instances/StdCells/* false} \
    -display_option {Misc/Instances/Names false} -display_option {{Heat Maps/Routing Congestion} true} \
    $flow_dir/8_groute_congestion.png
