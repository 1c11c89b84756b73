# check: place
# expect: overlap
set moved [$block findInst [dict get $plan_placed B1]]
set anchor [[$block findInst [dict get $plan_placed B0]] getBBox]
$moved setPlacementStatus PLACED
$moved setLocation [expr {[$anchor xMin] + 100000}] [$anchor yMin]
