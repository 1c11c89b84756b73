include = "signoff/ptu.limits.toml"
name = "ptu-$variant"
design = "design.json"

[vars]
variant = "reva"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[power]
workload = "test=workload"

[files]
synth = "build/flow/lanes1/1_2_yosys.v"
odb = "build/flow/lanes1/5_place.odb"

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
