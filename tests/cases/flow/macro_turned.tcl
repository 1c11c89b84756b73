# expect: MX planned
[$block findInst [dict get $plan_placed B6]] setOrient R0
