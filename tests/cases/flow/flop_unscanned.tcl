# check: floorplan
# expect: not a scan flop
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__sdfxtp_1"} {
        set name [$inst getName]
        set plain [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__dfxtp_1] ${name}_plain]
        odb::dbInst_destroy $inst
        break
    }
}
