set core_period 12.0
set ring_period 40.0
source constraints/clocks.sdc

# functional mode: scan shift and test bypasses off. The flow sets ptu_test_pins_free
# and leaves both pins open, so that shift paths are also repaired for hold.
if {![info exists ::ptu_test_pins_free]} {
    # functional mode: no scan shift
    set_case_analysis 0 [get_ports scan_en]
    # functional mode: reset synchronizers in the path, clock gates under their enables
    set_case_analysis 0 [get_ports test_mode]
}

source constraints/electrical.sdc
source constraints/derates.sdc
source /opt/signoff/sdc.tcl
source constraints/north.sdc
source constraints/south.sdc
source constraints/west.sdc
source constraints/scan.sdc
source constraints/resets.sdc
source constraints/crossing.sdc
source constraints/sram.sdc
