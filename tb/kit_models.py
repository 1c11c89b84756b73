#!/usr/bin/env python3
"""Run-time copies of the kit's simulation models for the benches that signoff does not build."""

import os
import re
import sys
from pathlib import Path

kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A" / "libs.ref"
out = Path(sys.argv[1])
out.mkdir(parents=True, exist_ok=True)

# the macro prints every access unless VERBOSE is 0
sram = (kit / "sky130_sram_macros" / "verilog" / "sky130_sram_2kbyte_1rw1r_32x512_8.v").read_text()
sram = re.sub(r"parameter VERBOSE = 1\b", "parameter VERBOSE = 0", sram)

# Icarus takes a memory used before its declaration for a scope, so the array is declared first
memory = re.search(r"reg \[DATA_WIDTH-1:0\]\s+mem \[0:RAM_DEPTH-1\];\n", sram)[0]
sram = sram.replace(memory, "").replace("  reg  csb0_reg;", memory + "  reg  csb0_reg;", 1)
(out / "sky130_sram_2kbyte_1rw1r_32x512_8.v").write_text("`timescale 1ns/1ps\n" + sram)

# functional clock gate without power pins, and the latch primitive that it uses
cells = (kit / "sky130_fd_sc_hd" / "verilog" / "sky130_fd_sc_hd.v").read_text()
primitives = (kit / "sky130_fd_sc_hd" / "verilog" / "primitives.v").read_text()
latch = re.search(r"primitive sky130_fd_sc_hd__udp_dlatch\$P \(.*?endprimitive", primitives, re.S)[0]
gate = re.search(r"`ifdef FUNCTIONAL.*?(module sky130_fd_sc_hd__sdlclkp_1 \(\s*GCLK,\s*SCE ,\s*GATE,\s*CLK\s*\);.*?endmodule)", cells, re.S)[1]
(out / "sky130_fd_sc_hd__sdlclkp_1.v").write_text("`timescale 1ns/1ps\n" + latch + "\n\n" + gate + "\n")
