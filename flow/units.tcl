# units by module, read from the top of the hierarchical netlist
set unit_of {}
set netlist [open $flow_dir/1_2_yosys.v]
set in_top 0
while {[gets $netlist line] >= 0} {
    if {[regexp {^module\s+\\?([^\s(]+)} $line -> module]} {
        set in_top [expr {$module eq "ptu"}]
    } elseif {$in_top && [regexp {^\s+\\?(ptu_[a-z_]+)\S*\s+\\?(\S+)\s+\($} $line -> module instance]} {
        dict set unit_of $instance $module
    }
}
close $netlist
if {[dict size $unit_of] == 0} {
    error "no unit instances found in $flow_dir/1_2_yosys.v"
}

# the plan's region of a cell, with the bank index where the unit has one
proc cell_region {name} {
    set name [string map {\\ ""} $name]
    set top [lindex [split $name /] 0]
    set index ""
    regexp {^[a-z_]+\[(\d+)\]} $top -> index
    if {![dict exists $::unit_of $top]} {
        return [list [expr {$index eq "" ? "" : "middle"}] $index]
    }
    switch [dict get $::unit_of $top] {
        ptu_interp_slice {
            return [list north $index]
        }
        ptu_bank_port {
            return [list port $index]
        }
        ptu_stream_sequencer - ptu_hazard {
            return [list middle $index]
        }
        ptu_engine {
            return [list engine ""]
        }
        ptu_ingress {
            return [list south ""]
        }
        ptu_sram {
            if {[string match ebuf* $top]} {
                return [list south ""]
            }
            return [list port $index]
        }
        ptu_ring_node - ptu_ring_bridge - ptu_registers - ptu_reset_sync - ptu_sync {
            return [list west ""]
        }
    }
    return [list "" ""]
}
