# Registers on port paths, as the clock checks count them: the endpoints that
# the block's data inputs reach and the startpoints that reach its data
# outputs, the scan chains' inputs and outputs included (the first register
# of each chain takes scan_in at its scan data pin, the last drives
# scan_out). scan_en and test_mode, which case analysis holds, and the clocks
# and resets are left out. Returns a dict keyed by instance name.
proc port_register_instances {} {
    set found {}
    set inputs [get_ports -quiet {pd_* bc_* ring_* scan_in*} -filter "direction == input"]
    set outputs [get_ports -quiet {pd_* bc_* ring_* scan_out*} -filter "direction == output"]
    foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
        dict set found [get_full_name [$pin instance]] 1
    }
    foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
        dict set found [get_full_name [$pin instance]] 1
    }
    return $found
}
