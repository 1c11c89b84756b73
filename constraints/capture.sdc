set core_period 50.0
set ring_period 50.0
source constraints/clocks.sdc

# capture mode: registers load their functional inputs
set_case_analysis 0 [get_ports scan_en]
# capture mode: resets straight from the pins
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
