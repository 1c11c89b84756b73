include = "signoff/ptu.limits.toml"
name = "ptu-$variant"
design = "design.json"
patience = 4

[vars]
variant = "reva"
flow = "lanes1"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[power]
workload = "test=workload"
# feed points at the west and east ends of every met5 strap, as written by
# flow/grid.tcl (power_sources.toml) for the revision A closure outline at 24%
sources.VDD = [["met5", 1.000, 1170.960], ["met5", 4698.360, 1170.960], ["met5", 1.000, 1143.760], ["met5", 4698.360, 1143.760], ["met5", 1.000, 1116.560], ["met5", 4698.360, 1116.560], ["met5", 1.000, 1089.360], ["met5", 4698.360, 1089.360], ["met5", 1.000, 1062.160], ["met5", 4698.360, 1062.160], ["met5", 1.000, 1034.960], ["met5", 4698.360, 1034.960], ["met5", 1.000, 1007.760], ["met5", 4698.360, 1007.760], ["met5", 1.000, 980.560], ["met5", 4698.360, 980.560], ["met5", 1.000, 953.360], ["met5", 4698.360, 953.360], ["met5", 1.000, 926.160], ["met5", 4698.360, 926.160], ["met5", 1.000, 898.960], ["met5", 4698.360, 898.960], ["met5", 1.000, 871.760], ["met5", 4698.360, 871.760], ["met5", 1.000, 844.560], ["met5", 4698.360, 844.560], ["met5", 1.000, 817.360], ["met5", 4698.360, 817.360], ["met5", 1.000, 790.160], ["met5", 4698.360, 790.160], ["met5", 1.000, 762.960], ["met5", 4698.360, 762.960], ["met5", 1.000, 735.760], ["met5", 4698.360, 735.760], ["met5", 1.000, 708.560], ["met5", 4698.360, 708.560], ["met5", 1.000, 681.360], ["met5", 4698.360, 681.360], ["met5", 1.000, 654.160], ["met5", 4698.360, 654.160], ["met5", 1.000, 626.960], ["met5", 4698.360, 626.960], ["met5", 1.000, 599.760], ["met5", 4698.360, 599.760], ["met5", 1.000, 572.560], ["met5", 4698.360, 572.560], ["met5", 1.000, 545.360], ["met5", 4698.360, 545.360], ["met5", 1.000, 518.160], ["met5", 4698.360, 518.160], ["met5", 1.000, 490.960], ["met5", 4698.360, 490.960], ["met5", 1.000, 463.760], ["met5", 4698.360, 463.760], ["met5", 1.000, 436.560], ["met5", 4698.360, 436.560], ["met5", 1.000, 409.360], ["met5", 4698.360, 409.360], ["met5", 1.000, 382.160], ["met5", 4698.360, 382.160], ["met5", 1.000, 354.960], ["met5", 4698.360, 354.960], ["met5", 1.000, 327.760], ["met5", 4698.360, 327.760], ["met5", 1.000, 300.560], ["met5", 4698.360, 300.560], ["met5", 1.000, 273.360], ["met5", 4698.360, 273.360], ["met5", 1.000, 246.160], ["met5", 4698.360, 246.160], ["met5", 1.000, 218.960], ["met5", 4698.360, 218.960], ["met5", 1.000, 191.760], ["met5", 4698.360, 191.760], ["met5", 1.000, 164.560], ["met5", 4698.360, 164.560], ["met5", 1.000, 137.360], ["met5", 4698.360, 137.360], ["met5", 1.000, 110.160], ["met5", 4698.360, 110.160], ["met5", 1.000, 82.960], ["met5", 4698.360, 82.960], ["met5", 1.000, 55.760], ["met5", 4698.360, 55.760], ["met5", 1.000, 28.560], ["met5", 4698.360, 28.560]]
sources.VSS = [["met5", 1.000, 1157.360], ["met5", 4698.360, 1157.360], ["met5", 1.000, 1130.160], ["met5", 4698.360, 1130.160], ["met5", 1.000, 1102.960], ["met5", 4698.360, 1102.960], ["met5", 1.000, 1075.760], ["met5", 4698.360, 1075.760], ["met5", 1.000, 1048.560], ["met5", 4698.360, 1048.560], ["met5", 1.000, 1021.360], ["met5", 4698.360, 1021.360], ["met5", 1.000, 994.160], ["met5", 4698.360, 994.160], ["met5", 1.000, 966.960], ["met5", 4698.360, 966.960], ["met5", 1.000, 939.760], ["met5", 4698.360, 939.760], ["met5", 1.000, 912.560], ["met5", 4698.360, 912.560], ["met5", 1.000, 885.360], ["met5", 4698.360, 885.360], ["met5", 1.000, 858.160], ["met5", 4698.360, 858.160], ["met5", 1.000, 830.960], ["met5", 4698.360, 830.960], ["met5", 1.000, 803.760], ["met5", 4698.360, 803.760], ["met5", 1.000, 776.560], ["met5", 4698.360, 776.560], ["met5", 1.000, 749.360], ["met5", 4698.360, 749.360], ["met5", 1.000, 722.160], ["met5", 4698.360, 722.160], ["met5", 1.000, 694.960], ["met5", 4698.360, 694.960], ["met5", 1.000, 667.760], ["met5", 4698.360, 667.760], ["met5", 1.000, 640.560], ["met5", 4698.360, 640.560], ["met5", 1.000, 613.360], ["met5", 4698.360, 613.360], ["met5", 1.000, 586.160], ["met5", 4698.360, 586.160], ["met5", 1.000, 558.960], ["met5", 4698.360, 558.960], ["met5", 1.000, 531.760], ["met5", 4698.360, 531.760], ["met5", 1.000, 504.560], ["met5", 4698.360, 504.560], ["met5", 1.000, 477.360], ["met5", 4698.360, 477.360], ["met5", 1.000, 450.160], ["met5", 4698.360, 450.160], ["met5", 1.000, 422.960], ["met5", 4698.360, 422.960], ["met5", 1.000, 395.760], ["met5", 4698.360, 395.760], ["met5", 1.000, 368.560], ["met5", 4698.360, 368.560], ["met5", 1.000, 341.360], ["met5", 4698.360, 341.360], ["met5", 1.000, 314.160], ["met5", 4698.360, 314.160], ["met5", 1.000, 286.960], ["met5", 4698.360, 286.960], ["met5", 1.000, 259.760], ["met5", 4698.360, 259.760], ["met5", 1.000, 232.560], ["met5", 4698.360, 232.560], ["met5", 1.000, 205.360], ["met5", 4698.360, 205.360], ["met5", 1.000, 178.160], ["met5", 4698.360, 178.160], ["met5", 1.000, 150.960], ["met5", 4698.360, 150.960], ["met5", 1.000, 123.760], ["met5", 4698.360, 123.760], ["met5", 1.000, 96.560], ["met5", 4698.360, 96.560], ["met5", 1.000, 69.360], ["met5", 4698.360, 69.360], ["met5", 1.000, 42.160], ["met5", 4698.360, 42.160]]

[files]
synth = "build/flow/$flow/1_2_yosys.v"
odb = "build/flow/$flow/9_final.odb"
gds = "build/flow/$flow/9_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the SRAM view limits address and mask slew to 0.04 ns, which no cell meets; the SDC holds these pins to 0.75 ns"

[[timing.port]]
name = "*"
input_ns = [0.0, 4.8]
output_ns = [0.0, 4.8]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 15

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and the chains are stitched after placement"

[[crossing]]
scheme = "other"
modes = ["capture"]
from = ["rst_core_n", "rst_ring_n"]
reason = "test_mode bypasses both reset synchronizers in capture mode, so the reset pins reach their registers directly; the tester changes them only between patterns"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2"]
reason = "core reset pin, asserted at once and released through two stages"

[[crossing]]
scheme = "reset"
from = ["rst_ring_n"]
to = ["u_ring_reset.stage1", "u_ring_reset.stage2"]
reason = "ring reset pin, asserted at once and released through two stages"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_bridge.request", "u_ring_bridge.ack"]
reason = "four-phase request and acknowledge of the register bridge, two stages each"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_bridge.core_up", "u_ring_bridge.ring_up"]
reason = "each half of the bridge sees the other domain's reset as a flag that the reset clears, through two stages"

[[crossing]]
scheme = "qualified"
from = ["u_ring_bridge.acc_addr", "u_ring_bridge.acc_wdata", "u_ring_bridge.acc_write"]
reason = "command held by the ring half from the request until the acknowledge; the core half reads it only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_bridge.held_status", "u_ring_bridge.rsp_rdata"]
reason = "response held by the core half from the end of an access until the next request; the ring half loads it only after the synchronized acknowledge"

[[coverage.exclude]]
module = "ptu_engine"
text = ["if (slots_idle) begin"]
reason = "the engine enters IDLE only from FINISH, which waits until every slot is free, or from a core reset, whose burst-path reset clears the slot table before the engine is released; no slot can be taken while the engine is in IDLE, so a job never waits there"

# hand-off views held in the repository, written by make views-commit
[[rebuilt]]
committed = "views/revision_a/ptu.lef"
built = "build/flow/$flow/9_final.lef"

[[rebuilt]]
committed = "views/revision_a/ptu_pins.txt"
built = "build/flow/$flow/9_final_pins.txt"

[[rebuilt]]
committed = "views/revision_a/ptu_*.lib"
built = "build/flow/$flow/handoff/ptu_*.lib"
