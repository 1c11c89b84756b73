# check: floorplan
# expect: inside macro keep-outs
set macro [[$block findInst [dict get $plan_placed B2]] getBBox]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isCore] && ![$inst isFixed]} {
        $inst setLocation [expr {[$macro xMin] + 200000}] [expr {[$macro yMax] + 1000}]
        break
    }
}
