# spc_station: station partition limits from the specification

kind = "block"
kit  = "sky130hd"

# about 16,000 cells planned; twice that as the ceiling
cells = 32000

[limits]
# 1% of the 3% static drop; the top takes the other 2%
ir_drop_pct = 1.0

[routing]
top_layer = "met4"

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

# sustained workload, accepted candidates per bunch crossing, lowest station
[[goal]]
figure = "bench_min_candidates_per_bx"
min    = 1.0

# partition outline at 50% starting utilization of the frozen netlist
[[goal]]
figure = "die_area_um2"
max    = 1117300
