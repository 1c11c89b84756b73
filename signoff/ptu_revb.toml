include = "signoff/ptu.limits.toml"
name = "ptu-$variant"
design = "design.json"
patience = 4

[vars]
variant = "revb"
flow = "lanes1_revb"
revision_a = "lanes1"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[power]
workload = "test=workload"
# feed points at the west and east ends of every met5 strap, as written by
# flow/grid.tcl (power_sources.toml) for the revision B outline, whose cut
# leaves 42 VDD and 42 VSS straps
sources.VDD = [["met5", 1.000, 1141.040], ["met5", 4698.360, 1141.040], ["met5", 1.000, 1113.840], ["met5", 4698.360, 1113.840], ["met5", 1.000, 1086.640], ["met5", 4698.360, 1086.640], ["met5", 1.000, 1059.440], ["met5", 4698.360, 1059.440], ["met5", 1.000, 1032.240], ["met5", 4698.360, 1032.240], ["met5", 1.000, 1005.040], ["met5", 4698.360, 1005.040], ["met5", 1.000, 977.840], ["met5", 4698.360, 977.840], ["met5", 1.000, 950.640], ["met5", 4698.360, 950.640], ["met5", 1.000, 923.440], ["met5", 4698.360, 923.440], ["met5", 1.000, 896.240], ["met5", 4698.360, 896.240], ["met5", 1.000, 869.040], ["met5", 4698.360, 869.040], ["met5", 1.000, 841.840], ["met5", 4698.360, 841.840], ["met5", 1.000, 814.640], ["met5", 4698.360, 814.640], ["met5", 1.000, 787.440], ["met5", 4698.360, 787.440], ["met5", 1.000, 760.240], ["met5", 4698.360, 760.240], ["met5", 1.000, 733.040], ["met5", 4698.360, 733.040], ["met5", 1.000, 705.840], ["met5", 4698.360, 705.840], ["met5", 1.000, 678.640], ["met5", 4698.360, 678.640], ["met5", 1.000, 651.440], ["met5", 4698.360, 651.440], ["met5", 1.000, 624.240], ["met5", 4698.360, 624.240], ["met5", 1.000, 597.040], ["met5", 4698.360, 597.040], ["met5", 1.000, 569.840], ["met5", 4698.360, 569.840], ["met5", 1.000, 542.640], ["met5", 4698.360, 542.640], ["met5", 1.000, 515.440], ["met5", 4698.360, 515.440], ["met5", 1.000, 488.240], ["met5", 4698.360, 488.240], ["met5", 1.000, 461.040], ["met5", 4698.360, 461.040], ["met5", 1.000, 433.840], ["met5", 4698.360, 433.840], ["met5", 1.000, 406.640], ["met5", 4698.360, 406.640], ["met5", 1.000, 379.440], ["met5", 4698.360, 379.440], ["met5", 1.000, 352.240], ["met5", 4698.360, 352.240], ["met5", 1.000, 325.040], ["met5", 4698.360, 325.040], ["met5", 1.000, 297.840], ["met5", 4698.360, 297.840], ["met5", 1.000, 270.640], ["met5", 4698.360, 270.640], ["met5", 1.000, 243.440], ["met5", 4698.360, 243.440], ["met5", 1.000, 216.240], ["met5", 4698.360, 216.240], ["met5", 1.000, 189.040], ["met5", 4698.360, 189.040], ["met5", 1.000, 161.840], ["met5", 4698.360, 161.840], ["met5", 1.000, 134.640], ["met5", 4698.360, 134.640], ["met5", 1.000, 107.440], ["met5", 4698.360, 107.440], ["met5", 1.000, 80.240], ["met5", 4698.360, 80.240], ["met5", 1.000, 53.040], ["met5", 4698.360, 53.040], ["met5", 1.000, 25.840], ["met5", 4698.360, 25.840]]
sources.VSS = [["met5", 1.000, 1127.440], ["met5", 4698.360, 1127.440], ["met5", 1.000, 1100.240], ["met5", 4698.360, 1100.240], ["met5", 1.000, 1073.040], ["met5", 4698.360, 1073.040], ["met5", 1.000, 1045.840], ["met5", 4698.360, 1045.840], ["met5", 1.000, 1018.640], ["met5", 4698.360, 1018.640], ["met5", 1.000, 991.440], ["met5", 4698.360, 991.440], ["met5", 1.000, 964.240], ["met5", 4698.360, 964.240], ["met5", 1.000, 937.040], ["met5", 4698.360, 937.040], ["met5", 1.000, 909.840], ["met5", 4698.360, 909.840], ["met5", 1.000, 882.640], ["met5", 4698.360, 882.640], ["met5", 1.000, 855.440], ["met5", 4698.360, 855.440], ["met5", 1.000, 828.240], ["met5", 4698.360, 828.240], ["met5", 1.000, 801.040], ["met5", 4698.360, 801.040], ["met5", 1.000, 773.840], ["met5", 4698.360, 773.840], ["met5", 1.000, 746.640], ["met5", 4698.360, 746.640], ["met5", 1.000, 719.440], ["met5", 4698.360, 719.440], ["met5", 1.000, 692.240], ["met5", 4698.360, 692.240], ["met5", 1.000, 665.040], ["met5", 4698.360, 665.040], ["met5", 1.000, 637.840], ["met5", 4698.360, 637.840], ["met5", 1.000, 610.640], ["met5", 4698.360, 610.640], ["met5", 1.000, 583.440], ["met5", 4698.360, 583.440], ["met5", 1.000, 556.240], ["met5", 4698.360, 556.240], ["met5", 1.000, 529.040], ["met5", 4698.360, 529.040], ["met5", 1.000, 501.840], ["met5", 4698.360, 501.840], ["met5", 1.000, 474.640], ["met5", 4698.360, 474.640], ["met5", 1.000, 447.440], ["met5", 4698.360, 447.440], ["met5", 1.000, 420.240], ["met5", 4698.360, 420.240], ["met5", 1.000, 393.040], ["met5", 4698.360, 393.040], ["met5", 1.000, 365.840], ["met5", 4698.360, 365.840], ["met5", 1.000, 338.640], ["met5", 4698.360, 338.640], ["met5", 1.000, 311.440], ["met5", 4698.360, 311.440], ["met5", 1.000, 284.240], ["met5", 4698.360, 284.240], ["met5", 1.000, 257.040], ["met5", 4698.360, 257.040], ["met5", 1.000, 229.840], ["met5", 4698.360, 229.840], ["met5", 1.000, 202.640], ["met5", 4698.360, 202.640], ["met5", 1.000, 175.440], ["met5", 4698.360, 175.440], ["met5", 1.000, 148.240], ["met5", 4698.360, 148.240], ["met5", 1.000, 121.040], ["met5", 4698.360, 121.040], ["met5", 1.000, 93.840], ["met5", 4698.360, 93.840], ["met5", 1.000, 66.640], ["met5", 4698.360, 66.640], ["met5", 1.000, 39.440], ["met5", 4698.360, 39.440], ["met5", 1.000, 12.240], ["met5", 4698.360, 12.240]]

# revision B is proved against revision A's scan-inserted netlist, whose
# chains it keeps
[files]
synth = "build/flow/$revision_a/6_scan.v"
odb = "build/flow/$flow/9_final.odb"
gds = "build/flow/$flow/9_final.gds"

# Pin order needs a layout, so the start is revision A's stitch database, from
# which its 6_scan.v is written. The south pins move north with the cut, so
# their shapes and the outline are not kept.
[frozen]
start = "build/flow/$revision_a/6_stitch.odb"
keep = ["ports", "logic", "pin_order"]
reason = "revision B is revision A's scan-inserted netlist in an outline 11 rows shorter from the south; macros and cells are placed again"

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
stage = "synthesis"
reason = "scan flops, chains and the scan-enable tree come with revision A's scan-inserted netlist, which files.synth names, so equivalence compares them too; the RTL has none"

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
committed = "views/revision_b/ptu.lef"
built = "build/flow/$flow/9_final.lef"

[[rebuilt]]
committed = "views/revision_b/ptu_pins.txt"
built = "build/flow/$flow/9_final_pins.txt"

[[rebuilt]]
committed = "views/revision_b/ptu_*.lib"
built = "build/flow/$flow/handoff/ptu_*.lib"
