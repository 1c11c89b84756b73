# check: floorplan
# expect: MX planned
set turned [$block findInst [dict get $plan_placed B6]]
$turned setPlacementStatus PLACED
$turned setOrient R0
