# check: floorplan
# expect: on the 'east' edge
set pin [lindex [[$block findBTerm pd_sym_strobe] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set die [$block getDieArea]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {[$die xMax] - 1400}] 500000 [$die xMax] 500300
