# spc_top: top level limits from the specification

kind = "block"
kit  = "sky130hd"

# about 10,000 cells of its own planned; twice that as the ceiling
cells = 20000

[limits]
# 2% of the 3% static drop; a station partition takes the other 1%
ir_drop_pct = 2.0

[routing]
top_layer = "met5"

[power]
macro_mw = { sky130_sram_1kbyte_1rw1r_32x256_8 = 8.0 }

# main clock, functional
[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 12.475
uncertainty_ns = [0.05, 0.37]

# main clock pin, scan shift
[[timing.clock]]
name           = ["clk"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.37]

# configuration ring clock
[[timing.clock]]
name           = ["ring_clk"]
modes          = ["func", "shift"]
period_ns      = 100.0
uncertainty_ns = [0.05, 0.37]

# any other clock
[[timing.clock]]
name           = ["*"]
uncertainty_ns = [0.05, 0.37]

# hit links and bunch-crossing zero
[[timing.port]]
name      = ["hit*", "bc0"]
modes     = ["func"]
input_ns  = [0.0, 5.6]
output_ns = [0.0, 6.2]

# ranked segments
[[timing.port]]
name      = ["seg_*"]
modes     = ["func"]
output_ns = [0.0, 6.2]

# configuration ring, on ring_clk
[[timing.port]]
name      = ["ring_in_*", "ring_out_*"]
modes     = ["func"]
input_ns  = [0.0, 40.0]
output_ns = [0.0, 40.0]

# the chip's clock buffer beside the clock pin
[[timing.port]]
name   = ["clk"]
driver = "sky130_fd_sc_hd__clkbuf_8"

# every other port
[[timing.port]]
name    = ["*"]
driver  = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# worst latency, last hit of a window to its last ranked segment
[[goal]]
figure = "bench_max_latency_cycles"
max    = 40

# sustained workload, accepted candidates per bunch crossing, lowest station
[[goal]]
figure = "bench_min_candidates_per_bx"
min    = 1.0

# die at 1.2:1 around four partitions at 50% starting utilization
[[goal]]
figure = "die_area_um2"
max    = 8363100
