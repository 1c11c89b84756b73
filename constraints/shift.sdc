set core_period 50.0
set ring_period 50.0
source constraints/clocks.sdc

# shift mode: scan chains shifting
set_case_analysis 1 [get_ports scan_en]
# shift mode: resets straight from the pins, clock gates open
set_case_analysis 1 [get_ports test_mode]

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
