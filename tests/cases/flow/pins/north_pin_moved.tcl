# expect: north pin pd_coef_data[0] moved
# one met2 track (0.46 um) east
set pin [lindex [[$block findBTerm {pd_coef_data[0]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {$x0 + 460}] $y0 [expr {$x1 + 460}] $y1
