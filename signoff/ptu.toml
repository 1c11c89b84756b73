include = "signoff/ptu.limits.toml"
name = "ptu-$variant"
design = "design.json"

[vars]
variant = "reva"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[power]
workload = "test=workload"
