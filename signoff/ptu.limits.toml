kind = "block"
kit = "sky130hd"
# ceiling, twice the estimate of 38,000
cells = 76000

[limits]
ir_drop_pct = 3

[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

# functional clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 12.0
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.36]

# scan shift and capture
[[timing.clock]]
name = "*"
modes = ["shift", "capture"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.36]

# precoder datapath, north edge
[[timing.port]]
name = "pd_coef_*"
modes = ["func"]
output_ns = [0.0, 5.4]

[[timing.port]]
name = "pd_sym_strobe"
modes = ["func"]
input_ns = [0.0, 6.0]

# backchannel, south edge
[[timing.port]]
name = "bc_err_*"
modes = ["func"]
input_ns = [0.0, 4.8]
output_ns = [0.0, 4.8]

# register ring, west edge
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0

# stream and update throughput, from the workload's FIGURE lines
[[goal]]
figure = "bench_stream_cycles"
min = 1024
max = 1024

[[goal]]
figure = "bench_first_pair_cycles"
max = 10

[[goal]]
figure = "bench_anchor_update_cycles"
max = 16

# outline at the RTL freeze: 42% of the core less the macros, 4,189.22 x 1,049.92 um
[[goal]]
figure = "die_area_um2"
max = 4398346
