set flow_dir $::env(PTU_FLOW_DIR)
read_db $flow_dir/3_grid.odb
source flow/views.tcl
set block [ord::get_db_block]

# swap every flop for its scan twin; scan enable and the chains are connected
# after placement, when the flops are stitched by location
set_dft_config -max_chains 8 -clock_mixing no_mix
scan_replace

# scan_replace picks the twins with both outputs, 12% larger than sdfrtp and
# sedfxtp, so each whose Q_N is unused is rebuilt as the single-output twin
# under its own name
foreach {double single} {sdfrbp sdfrtp sedfxbp sedfxtp} {
    foreach size {1 2 4} {
        set master [[ord::get_db] findMaster sky130_fd_sc_hd__${single}_$size]
        if {$master eq "NULL"} continue
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__${double}_$size"} continue
            if {[[$inst findITerm Q_N] getNet] ne "NULL"} continue
            set name [$inst getName]
            set twin [odb::dbInst_create $block $master ${name}_twin]
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL"} continue
                [$twin findITerm [[$iterm getMTerm] getName]] connect $net
            }
            odb::dbInst_destroy $inst
            $twin rename $name
        }
    }
}

global_connect

set flops 0
set scan_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^sky130_fd_sc_hd__s?e?df} [$master getName]]} continue
    incr flops
    if {[regexp {^sky130_fd_sc_hd__s(e?)df} [$master getName]]} {
        incr scan_flops
    }
}
puts "scan: $scan_flops of $flops flops are scan flops"
write_db $flow_dir/4_scan.odb
