set flow_dir $::env(PTU_FLOW_DIR)
set database [expr {[info exists ::env(PTU_CHECK_DB)] ? $::env(PTU_CHECK_DB) : "$flow_dir/5_place.odb"}]
set sdc [expr {[info exists ::env(PTU_CHECK_SDC)] ? $::env(PTU_CHECK_SDC) : "constraints/func.sdc"}]
read_db $database
source flow/views.tcl
source $flow_dir/floorplan.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
if {[info exists ::env(PTU_CHECK_CASE)]} {
    source $::env(PTU_CHECK_CASE)
}
set failures {}

# constraints: every name matches an object
set ::ptu_test_pins_free 1
utl::teeStringBegin
read_sdc $sdc
set sdc_log [utl::teeStringEnd]
set unmatched [regexp -all -line {^\[WARNING STA-\d+\] .* not found\.$} $sdc_log]
if {$unmatched} {
    lappend failures "$unmatched names in the constraints match nothing"
}

# endpoints: every timing check has a clock. Scan data and enable inputs wait
# for chain stitching and have no net yet; any other open input is a failure.
estimate_parasitics -placement
check_setup -verbose -unconstrained_endpoints > $flow_dir/check_unconstrained.rpt
set report [open $flow_dir/check_unconstrained.rpt]
set unconstrained 0
set scan_inputs 0
set listed 0
set reported 0
while {[gets $report line] >= 0} {
    regexp {There are (\d+) unconstrained endpoints} $line -> reported
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    incr listed
    if {[string match */SCD $name] || [string match */SCE $name]} {
        incr scan_inputs
    } else {
        incr unconstrained
    }
}
close $report
if {$listed != $reported} {
    lappend failures "the endpoint report lists $listed of $reported unconstrained endpoints"
}
set awaiting_chain 0
foreach inst [$block getInsts] {
    foreach pin {SCD SCE} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
            incr awaiting_chain
        }
    }
}
if {$scan_inputs > $awaiting_chain} {
    incr unconstrained [expr {$scan_inputs - $awaiting_chain}]
}
if {$unconstrained} {
    lappend failures "$unconstrained unconstrained endpoints (see check_unconstrained.rpt)"
}

# macros: inside the core, on the manufacturing grid, clear of each other
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isPlaced]} {
        lappend failures "macro $name is not placed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macros $name and [$other getName] overlap"
        }
    }
    lappend macros $inst
}
if {[llength $macros] != 10} {
    lappend failures "[llength $macros] macros placed, ten expected"
}

# supplies: every shape and supply pin reaches the grid
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $flow_dir/check_grid_$net.rpt} message]} {
        lappend failures "supply $net: $message"
    }
}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
    }
}

puts "check: $awaiting_chain scan data and enable inputs await the chains"
if {[llength $failures]} {
    foreach failure [lrange $failures 0 19] {
        puts "FAIL: $failure"
    }
    error "placement check failed: [llength $failures] faults"
}
puts "check: constraints, endpoints, macros and supplies pass"
