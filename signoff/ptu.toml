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
# flow/grid.tcl (power_sources.toml) for the revision A outline of the RTL freeze
sources.VDD = [["met5", 1.000, 1040.400], ["met5", 4188.220, 1040.400], ["met5", 1.000, 1013.200], ["met5", 4188.220, 1013.200], ["met5", 1.000, 986.000], ["met5", 4188.220, 986.000], ["met5", 1.000, 958.800], ["met5", 4188.220, 958.800], ["met5", 1.000, 931.600], ["met5", 4188.220, 931.600], ["met5", 1.000, 904.400], ["met5", 4188.220, 904.400], ["met5", 1.000, 877.200], ["met5", 4188.220, 877.200], ["met5", 1.000, 850.000], ["met5", 4188.220, 850.000], ["met5", 1.000, 822.800], ["met5", 4188.220, 822.800], ["met5", 1.000, 795.600], ["met5", 4188.220, 795.600], ["met5", 1.000, 768.400], ["met5", 4188.220, 768.400], ["met5", 1.000, 741.200], ["met5", 4188.220, 741.200], ["met5", 1.000, 714.000], ["met5", 4188.220, 714.000], ["met5", 1.000, 686.800], ["met5", 4188.220, 686.800], ["met5", 1.000, 659.600], ["met5", 4188.220, 659.600], ["met5", 1.000, 632.400], ["met5", 4188.220, 632.400], ["met5", 1.000, 605.200], ["met5", 4188.220, 605.200], ["met5", 1.000, 578.000], ["met5", 4188.220, 578.000], ["met5", 1.000, 550.800], ["met5", 4188.220, 550.800], ["met5", 1.000, 523.600], ["met5", 4188.220, 523.600], ["met5", 1.000, 496.400], ["met5", 4188.220, 496.400], ["met5", 1.000, 469.200], ["met5", 4188.220, 469.200], ["met5", 1.000, 442.000], ["met5", 4188.220, 442.000], ["met5", 1.000, 414.800], ["met5", 4188.220, 414.800], ["met5", 1.000, 387.600], ["met5", 4188.220, 387.600], ["met5", 1.000, 360.400], ["met5", 4188.220, 360.400], ["met5", 1.000, 333.200], ["met5", 4188.220, 333.200], ["met5", 1.000, 306.000], ["met5", 4188.220, 306.000], ["met5", 1.000, 278.800], ["met5", 4188.220, 278.800], ["met5", 1.000, 251.600], ["met5", 4188.220, 251.600], ["met5", 1.000, 224.400], ["met5", 4188.220, 224.400], ["met5", 1.000, 197.200], ["met5", 4188.220, 197.200], ["met5", 1.000, 170.000], ["met5", 4188.220, 170.000], ["met5", 1.000, 142.800], ["met5", 4188.220, 142.800], ["met5", 1.000, 115.600], ["met5", 4188.220, 115.600], ["met5", 1.000, 88.400], ["met5", 4188.220, 88.400], ["met5", 1.000, 61.200], ["met5", 4188.220, 61.200], ["met5", 1.000, 34.000], ["met5", 4188.220, 34.000], ["met5", 1.000, 6.800], ["met5", 4188.220, 6.800]]
sources.VSS = [["met5", 1.000, 1026.800], ["met5", 4188.220, 1026.800], ["met5", 1.000, 999.600], ["met5", 4188.220, 999.600], ["met5", 1.000, 972.400], ["met5", 4188.220, 972.400], ["met5", 1.000, 945.200], ["met5", 4188.220, 945.200], ["met5", 1.000, 918.000], ["met5", 4188.220, 918.000], ["met5", 1.000, 890.800], ["met5", 4188.220, 890.800], ["met5", 1.000, 863.600], ["met5", 4188.220, 863.600], ["met5", 1.000, 836.400], ["met5", 4188.220, 836.400], ["met5", 1.000, 809.200], ["met5", 4188.220, 809.200], ["met5", 1.000, 782.000], ["met5", 4188.220, 782.000], ["met5", 1.000, 754.800], ["met5", 4188.220, 754.800], ["met5", 1.000, 727.600], ["met5", 4188.220, 727.600], ["met5", 1.000, 700.400], ["met5", 4188.220, 700.400], ["met5", 1.000, 673.200], ["met5", 4188.220, 673.200], ["met5", 1.000, 646.000], ["met5", 4188.220, 646.000], ["met5", 1.000, 618.800], ["met5", 4188.220, 618.800], ["met5", 1.000, 591.600], ["met5", 4188.220, 591.600], ["met5", 1.000, 564.400], ["met5", 4188.220, 564.400], ["met5", 1.000, 537.200], ["met5", 4188.220, 537.200], ["met5", 1.000, 510.000], ["met5", 4188.220, 510.000], ["met5", 1.000, 482.800], ["met5", 4188.220, 482.800], ["met5", 1.000, 455.600], ["met5", 4188.220, 455.600], ["met5", 1.000, 428.400], ["met5", 4188.220, 428.400], ["met5", 1.000, 401.200], ["met5", 4188.220, 401.200], ["met5", 1.000, 374.000], ["met5", 4188.220, 374.000], ["met5", 1.000, 346.800], ["met5", 4188.220, 346.800], ["met5", 1.000, 319.600], ["met5", 4188.220, 319.600], ["met5", 1.000, 292.400], ["met5", 4188.220, 292.400], ["met5", 1.000, 265.200], ["met5", 4188.220, 265.200], ["met5", 1.000, 238.000], ["met5", 4188.220, 238.000], ["met5", 1.000, 210.800], ["met5", 4188.220, 210.800], ["met5", 1.000, 183.600], ["met5", 4188.220, 183.600], ["met5", 1.000, 156.400], ["met5", 4188.220, 156.400], ["met5", 1.000, 129.200], ["met5", 4188.220, 129.200], ["met5", 1.000, 102.000], ["met5", 4188.220, 102.000], ["met5", 1.000, 74.800], ["met5", 4188.220, 74.800], ["met5", 1.000, 47.600], ["met5", 4188.220, 47.600], ["met5", 1.000, 20.400], ["met5", 4188.220, 20.400]]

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
