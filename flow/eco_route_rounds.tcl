# Route of the ECO and antenna stages: the route session (flow/eco_route.tcl)
# run in a process of its own, again while the router names a pin without
# access point.
#
# The session reads 9_eco_pre.odb from flow_dir, takes up the wires of the
# nets listed in 9_eco_takeup.txt and routes. The detailed router takes a
# routed pin from the wire that touches it and looks for the pin's access
# points in the same worker. Where every access point of the pin lies across
# the worker's edge, it stops (DRT-1231, pin has no access point); the route
# stage, which visits such a worker only where it holds a violation, did not
# meet it. An incremental route's first pass visits every worker. A route
# called again in the same session after that error starts from the failed
# call's violations (1,099 carried into 1,440 where a fresh session found
# 341), so each attempt is a fresh session. On that error the pin's net joins
# the list and the route starts again; any other failure, a pin that the
# database does not hold or a net already listed fails the stage. The
# antenna stage meets the same error: on revision B (8a252c7) its first
# round stopped on bank[6].u_slice/entries[0].parts[1].odd[14]$_DFF_PN0_/RESET_B,
# the pin whose net the ECO's route had taken up in its second attempt.
#
# block is the database of the calling session, which names the same
# instances and nets as 9_eco_pre.odb; log is the path of the route log
# (an attempt that fails keeps its log as <log>_failed_<attempt>.log);
# prefix starts each line printed. Returns the attempt that routed and the
# nets taken up.
proc eco_route_rounds {flow_dir block log prefix} {
    set takeup {}
    set stem [file rootname $log]
    for {set round 1} {1} {incr round} {
        if {$round > 10} {
            error "$prefix: the router still named pins without access point after 10 attempts"
        }
        set channel [open $flow_dir/9_eco_takeup.txt w]
        puts $channel [join $takeup "\n"]
        close $channel
        if {![catch {exec openroad -no_init -exit -threads [ord::thread_count] flow/eco_route.tcl > $log 2>@1}]} {
            break
        }
        file delete $flow_dir/9_eco.odb
        set text [read [set channel [open $log]]]
        close $channel
        file rename -force $log ${stem}_failed_$round.log
        if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin]} {
            error "$prefix: the route session failed (${stem}_failed_$round.log)"
        }
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} {
            error "$prefix: the router names pin $pin, whose instance the database does not hold"
        }
        set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "$prefix: the router names pin $pin, which is on no net"
        }
        set name [[$iterm getNet] getName]
        if {$name in $takeup} {
            error "$prefix: the router names pin $pin again after its net $name was taken up"
        }
        lappend takeup $name
        puts "$prefix: attempt $round: pin $pin has no access point in its worker; net $name to be taken up"
    }
    return [list $round $takeup]
}
