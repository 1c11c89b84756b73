set flow_dir $::env(PTU_FLOW_DIR)
set database [expr {[info exists ::env(PTU_CHECK_DB)] ? $::env(PTU_CHECK_DB) : "$flow_dir/6_stitch.odb"}]
read_db $database
set block [ord::get_db_block]
if {[info exists ::env(PTU_CHECK_CASE)]} {
    source $::env(PTU_CHECK_CASE)
}
set failures {}
proc fault {message} {
    lappend ::failures $message
}

# repair buffers are the only cells allowed inside a link
proc is_buffer {inst} {
    return [regexp {^sky130_fd_sc_hd__(buf|clkbuf|dlygate\w+|clkdlybuf\w+|dlymetal\w+)_\d+$} [[$inst getMaster] getName]]
}

# the gate that holds a chain's output low while scan_en is low
proc is_output_gate {inst} {
    if {![regexp {^sky130_fd_sc_hd__and2_\d+$} [[$inst getMaster] getName]]} {
        return 0
    }
    return [expr {[source_port [[$inst findITerm B] getNet]] eq "scan_en"}]
}

# SCD pins and scan_out ports that a net reaches through buffers and the
# output gate
proc scan_loads {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} {
                lappend found [list flop $inst]
            } elseif {$pin eq "A" && ([is_buffer $inst] || [is_output_gate $inst])} {
                set output [[$inst findITerm X] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            }
        }
    }
    return $found
}

# the input port that drives a net through buffers and clock gates
proc source_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[is_buffer $inst]} {
                set next [[$inst findITerm A] getNet]
            } elseif {[[$iterm getMTerm] getName] eq "GCLK"} {
                set next [[$inst findITerm CLK] getNet]
            }
        }
        set net $next
    }
    return ""
}

# synchronizer first stages
set first_stages {}
foreach module_inst [$block getModInsts] {
    if {![regexp {^ptu_(reset_)?sync\$} [[$module_inst getMaster] getName]]} continue
    set prefix [$module_inst getHierarchicalName]
    foreach inst [$block getInsts] {
        if {[string match "$prefix/stage1*" [$inst getName]]} {
            lappend first_stages $inst
        }
    }
}
if {[llength $first_stages] == 0} {
    fault "no synchronizer first stages found"
}

# trace each chain from scan_in to scan_out
set chain_of {}
set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
    set clock [expr {$chain == 7 ? "clk_ring" : "clk_core"}]
    set input [$block findBTerm "scan_in\[$chain\]"]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        fault "chain $chain: scan_in\[$chain\] is missing or open"
        lappend lengths 0
        continue
    }
    set net [$input getNet]
    set last "scan_in\[$chain\]"
    set length 0
    set end ""
    while {$end eq ""} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            fault "chain $chain breaks after $last: [llength $loads] scan loads, one expected"
            set end open
            break
        }
        lassign [lindex $loads 0] kind object
        if {$kind eq "port"} {
            set end $object
            if {$object ne "scan_out\[$chain\]"} {
                fault "chain $chain ends on $object"
            }
            break
        }
        if {[dict exists $chain_of $object]} {
            fault "chain $chain reaches [$object getName] again, already on chain [dict get $chain_of $object]"
            set end loop
            break
        }
        dict set chain_of $object $chain
        incr length
        set flop_clock [source_port [[$object findITerm CLK] getNet]]
        if {$flop_clock ne $clock} {
            fault "chain $chain holds [$object getName] clocked from '$flop_clock', $clock required"
        }
        set last [$object getName]
        set net [[$object findITerm Q] getNet]
        if {$net eq "NULL"} {
            fault "chain $chain breaks after $last: Q is open"
            set end open
        }
    }
    if {$length > 0 && [$block findInst $last] in $first_stages} {
        fault "chain $chain ends on the synchronizer first stage $last"
    }
    lappend lengths $length
    puts "chain $chain: $length flops on $clock, scan_in\[$chain\] to $end"
}

# balance of the clk_core chains
set core_lengths [lrange $lengths 0 6]
set shortest [tcl::mathfunc::min {*}$core_lengths]
set longest [tcl::mathfunc::max {*}$core_lengths]
if {$longest - $shortest > 1} {
    fault "clk_core chains hold $shortest to $longest flops, one flop apart at most"
}

# every scan flop on one chain, its enable on scan_en
set scan_flops 0
set off_chain 0
set enable_faults 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    incr scan_flops
    if {![dict exists $chain_of $inst]} {
        incr off_chain
    }
    if {[source_port [[$inst findITerm SCE] getNet]] ne "scan_en"} {
        incr enable_faults
    }
}
if {$scan_flops == 0} {
    fault "the database holds no scan flops"
}
if {$off_chain} {
    fault "$off_chain of $scan_flops scan flops are on no chain"
}
if {$enable_faults} {
    fault "$enable_faults scan flops have SCE off scan_en"
}

if {[llength $failures]} {
    foreach failure [lrange $failures 0 19] {
        puts "FAIL: $failure"
    }
    error "scan check failed: [llength $failures] faults"
}
puts "check: $scan_flops scan flops on eight chains, clk_core chains $shortest to $longest flops, scan_en on every SCE"
