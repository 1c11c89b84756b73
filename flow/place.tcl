set flow_dir $::env(PTU_FLOW_DIR)
read_db $flow_dir/4_scan.odb
source flow/views.tcl
source $flow_dir/floorplan.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

set_routing_layers -signal met1-met4 -clock met3-met4

# functional constraints with scan_en and test_mode left free
set ::ptu_test_pins_free 1
read_sdc constraints/func.sdc

source flow/units.tcl

# region guidance after the floorplan's table. The placer fences each region in
# the bounding box of its boxes and charges every blockage to every region, so
# each region is one rectangle and no blockage is used. The engine's region
# fills the channel west of column 2 and stops 20 um short of the channel
# mouths.
set core_right [expr {$plan_core_left + $plan_core_width}]
set core_bottom $plan_margin_y
set column_x $plan_column_x
set macro_width 683.1
proc column_right {column} {
    return [expr {[lindex $::column_x $column] + $::macro_width}]
}
set west_edge [expr {[lindex $column_x 0] - $plan_halo_x}]
set middle_bottom [expr {$plan_south_top + $plan_halo_y}]
set middle_top [expr {$plan_north_y - $plan_halo_y}]
set engine_left [expr {[column_right 1] + $plan_halo_x}]
set engine_right [expr {[lindex $column_x 2] - $plan_halo_x}]
set mouth 20.0
set regions [dict create \
    north [list $west_edge [expr {$plan_north_top + $plan_halo_y}] $core_right $plan_core_top] \
    middle_west [list $west_edge $middle_bottom $engine_left $middle_top] \
    engine [list $engine_left [expr {$plan_south_y + $mouth}] $engine_right [expr {$plan_north_top - $mouth}]] \
    middle_east [list $engine_right $middle_bottom [column_right 4] $middle_top] \
    south [list $west_edge $core_bottom [column_right 4] [expr {$plan_south_y - $plan_halo_y}]] \
    west [list $plan_core_left $core_bottom $west_edge $plan_core_top]]
set group_of {}
dict for {name box} $regions {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    dict set group_of $name [odb::dbGroup_create $region $name]
}

# bank ports, sequencers and column registers follow their bank's column
set region_of_place {B0 middle_west B1 middle_west B5 middle_west B2 middle_east B6 middle_east
                     B3 middle_east B4 middle_east B7 middle_east}
set guided {}
foreach inst [$block getInsts] {
    if {[$inst isFixed] || ![[$inst getMaster] isCore]} continue
    lassign [cell_region [$inst getName]] region index
    if {$region eq ""} continue
    if {$region eq "middle"} {
        set region engine
        if {$index ne ""} {
            set region [dict get $region_of_place [dict get $plan_bank_place $index]]
        }
    }
    [dict get $group_of $region] addInst $inst
    dict incr guided $region
}
puts "place: cells guided by region $guided"

# global placement. Every region fills to about 62% once scan flops and the
# placer's pin allowance are counted, so the target density sits just above.
set density 0.65
global_placement -density $density

# electrical repair on placement wires. The resets and test mode reach thousands
# of pins, and the timer's reduction of a net that size is slow, so every net is
# held to a fanout of 20 here; sign-off sets no fanout limit.
estimate_parasitics -placement
set_max_fanout 20 [current_design]
repair_design

# setup repair on placement wires, so that the placed figures show what the RTL
# and the floorplan leave, not missing buffers
repair_timing -setup -skip_pin_swap

# legal rows, so that supplies and taps can be checked. The regions have done
# their work and are removed first: repair buffers belong to no region, and the
# legalizer would carry each one out of the region it sits in. A tie cell beside
# some cells breaks a well rule, so tie cells keep one site free on each side.
set plan [open $flow_dir/regions.tcl w]
puts $plan [list set plan_regions $regions]
close $plan
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
global_connect
write_db $flow_dir/5_place.odb

# layout picture: placement density over the macros, without supply nets or regions
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} -display_option {Misc/Regions false} \
    -display_option {{Heat Maps/Placement Density} true} $flow_dir/5_place.png

# timing: setup binds at the slow corner and hold at the fast one
estimate_parasitics -placement
report_checks -scenes slow -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 > $flow_dir/5_place_setup.rpt
report_checks -scenes fast -path_delay min -group_path_count 5 -digits 3 > $flow_dir/5_place_hold.rpt
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
check_setup -verbose -unconstrained_endpoints > $flow_dir/5_place_check_setup.rpt
report_design_area
