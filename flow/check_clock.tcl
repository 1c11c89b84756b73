set corner $::env(PTU_CLOCK_CORNER)
set flow_dir $::env(PTU_FLOW_DIR)
set database $::env(PTU_CLOCK_DB)
set spef [expr {[info exists ::env(PTU_CLOCK_SPEF)] ? $::env(PTU_CLOCK_SPEF) : ""}]
set cell_libs {
    slow sky130_fd_sc_hd__ss_100C_1v60.lib
    typical sky130_fd_sc_hd__tt_025C_1v80.lib
    fast sky130_fd_sc_hd__ff_n40C_1v95.lib
}
if {![dict exists $cell_libs $corner]} {
    error "corner '$corner' is none of [dict keys $cell_libs]"
}
foreach file [list $database $spef] {
    if {$file ne "" && ![file readable $file]} {
        error "$file can't be read"
    }
}

read_db $database
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/[dict get $cell_libs $corner]
read_liberty $::env(PTU_SRAM_LIB)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
source flow/port_registers.tcl

if {[info exists ::env(PTU_CHECK_CASE)]} {
    source $::env(PTU_CHECK_CASE)
}

# early and late arrival of the rising edge at a clock pin by clock, in seconds from the source edge
proc rise_arrivals {pin} {
    set found {}
    set vertex [lindex [$pin vertices] 0]
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} continue
            set time [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
            if {[dict exists $found $clock $side]} {
                set time [tcl::mathfunc::$side $time [dict get $found $clock $side]]
            }
            dict set found $clock $side $time
        }
        $paths finish
    }
    return $found
}

proc ns {seconds} {
    return [format %.3f [expr {$seconds * 1e9}]]
}

set limit 0.5
set columns "%-8s %-8s %-9s %7s %6s %7s %7s %7s %7s %8s %5s %7s %7s  %s"
set heading [format $columns mode corner clock period sinks min mean max skew sta_skew ports low high result]
set table [list $heading]
set details {}
set failures {}
set late 0
set unclocked 0
puts $heading

foreach mode {func shift capture} {
    # sta::clear_sta drops the previous mode's constraints and parasitics but
    # keeps the design and its Liberty. The sign-off SDC procedures' record of
    # input delays with a reference pin is cleared too, or they refuse the next
    # mode's delays.
    sta::clear_sta
    if {[info exists ::clock_arrival::referenced]} {
        set ::clock_arrival::referenced {}
    }
    set ::clock_tree_built 1
    read_sdc constraints/$mode.sdc
    if {$spef ne ""} {
        read_spef $spef
    } else {
        estimate_parasitics -placement
    }
    set_propagated_clock [all_clocks]
    sta::worst_slack_cmd max

    # sinks by clock
    set flops {}
    set macro_pins {}
    foreach pin [all_registers -clock_pins] {
        set arrivals [rise_arrivals $pin]
        if {![dict size $arrivals]} {
            lappend failures "$mode $corner: [get_full_name $pin] sees no propagated clock"
            incr unclocked
            continue
        }
        set instance [get_full_name [$pin instance]]
        dict for {clock sides} $arrivals {
            if {![dict exists $sides min] || ![dict exists $sides max]} {
                error "[get_full_name $pin] has no early or no late arrival of $clock"
            }
            set latency [expr {([dict get $sides min] + [dict get $sides max]) / 2}]
            set sink [list $latency [get_full_name $pin] $instance]
            if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
                dict lappend macro_pins $clock $sink
            } else {
                dict lappend flops $clock $sink
            }
        }
    }

    # port registers (flow/port_registers.tcl)
    set port_instances [port_register_instances]

    # skew as the timer reports it
    sta::redirect_string_begin
    report_clock_skew -digits 3
    set skew_report [sta::redirect_string_end]
    set sta_skew {}
    foreach line [split $skew_report "\n"] {
        if {[regexp {^Clock (\S+)$} [string trim $line] -> clock]} continue
        if {[regexp {^(-?[0-9.]+) setup skew$} [string trim $line] -> figure]} {
            dict set sta_skew $clock $figure
        }
    }

    foreach clock {clk_core clk_ring} {
        if {![dict exists $flops $clock]} {
            error "$mode: $clock reaches no register"
        }
        if {![dict exists $sta_skew $clock]} {
            error "$mode: report_clock_skew gives no setup skew for $clock"
        }
        set latencies [lmap sink [dict get $flops $clock] {lindex $sink 0}]
        set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
        set sinks [dict get $flops $clock]
        if {[dict exists $macro_pins $clock]} {
            lappend sinks {*}[dict get $macro_pins $clock]
        }
        set sinks [lsort -real -index 0 $sinks]
        lassign [lindex $sinks 0] earliest first_sink
        lassign [lindex $sinks end] latest last_sink

        # port registers against the flip-flop mean, which is the reference of the port delays
        set offsets {}
        foreach sink $sinks {
            lassign $sink latency name instance
            if {[dict exists $port_instances $instance]} {
                lappend offsets [list [expr {$latency - $mean}] $name]
            }
        }
        if {![llength $offsets]} {
            error "$mode: no port register on $clock"
        }
        set offsets [lsort -real -index 0 $offsets]
        set low [lindex $offsets 0 0]
        set high [lindex $offsets end 0]
        set ranked [lsort -real -decreasing -index 0 [lmap offset $offsets {
            list [expr {abs([lindex $offset 0])}] {*}$offset
        }]]
        set result PASS
        foreach entry $ranked {
            lassign $entry size signed name
            if {$size <= $limit * 1e-9} break
            lappend failures "$mode $corner $clock: $name is [ns $signed] ns from the mean"
            incr late
            set result FAIL
        }

        set period [format %.3f [get_property [get_clocks $clock] period]]
        set line [format $columns $mode $corner $clock $period [llength $sinks] [ns $earliest] [ns $mean] \
            [ns $latest] [ns [expr {$latest - $earliest}]] [dict get $sta_skew $clock] \
            [llength $offsets] [ns $low] [ns $high] $result]
        puts $line
        lappend table $line
        set macro_count [expr {[dict exists $macro_pins $clock] ? [llength [dict get $macro_pins $clock]] : 0}]
        lappend details "$mode $clock: [llength [dict get $flops $clock]] flip-flops and $macro_count SRAM clock pins"
        lappend details "$mode $clock: earliest sink $first_sink, latest sink $last_sink"
        foreach entry [lrange $ranked 0 4] {
            lassign $entry size signed name
            lappend details "$mode $clock: port register $name [ns $signed] ns from the mean"
        }
    }
}

# a bad input's figures stay out of the layout's own report
set report_dir $flow_dir
if {[info exists ::env(PTU_CHECK_CASE)]} {
    set report_dir $flow_dir/cases
    file mkdir $report_dir
}
set report [open $report_dir/clock_$corner.rpt w]
puts $report "database $database"
puts $report "parasitics [expr {$spef ne "" ? $spef : "estimate_parasitics -placement"}]"
puts $report "latency in ns: rising edge at the clock pin, midway between the early and late arrival"
puts $report "sinks: flip-flops and SRAM clock pins; mean: flip-flops only; low, high: port registers from the mean"
puts $report "sta_skew: report_clock_skew (setup), with uncertainty and CRPR\n"
puts $report [join $table "\n"]
puts $report ""
puts $report [join $details "\n"]
foreach failure $failures {
    puts $report $failure
}

if {[llength $failures]} {
    foreach failure [lrange $failures 0 19] {
        puts $failure
    }
    set verdict "FAIL: $late port register arrivals over $limit ns from their clock's mean and $unclocked unclocked sinks at $corner"
} else {
    set verdict "PASS: every port register within $limit ns of its clock's mean at $corner"
}
puts $report $verdict
close $report
puts $verdict
if {[llength $failures]} {
    exit 1
}
