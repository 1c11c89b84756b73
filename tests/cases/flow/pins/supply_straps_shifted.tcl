# expect: supply pin VDD has a met5 shape
# every VDD strap one row lower, as offsets counted from the south edge would give
foreach pin [[$block findBTerm VDD] getBPins] {
    foreach box [$pin getBoxes] {
        set shape [list [$box getTechLayer] [$box xMin] [expr {[$box yMin] - 2720}] [$box xMax] [expr {[$box yMax] - 2720}]]
        odb::dbBox_destroy $box
        odb::dbBox_create $pin {*}$shape
    }
}
