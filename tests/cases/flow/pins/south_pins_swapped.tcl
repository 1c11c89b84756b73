# expect: south pin order differs at position 3: bc_err_data[3] in revision A, bc_err_data[4] in revision B
set boxes {}
foreach name {{bc_err_data[3]} {bc_err_data[4]}} {
    set pin [lindex [[$block findBTerm $name] getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    lappend boxes [list $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBox_destroy $box
}
lassign $boxes first second
odb::dbBox_create [lindex $first 0] {*}[lrange $second 1 end]
odb::dbBox_create [lindex $second 0] {*}[lrange $first 1 end]
