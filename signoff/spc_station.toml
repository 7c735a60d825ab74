include = "signoff/spc_station.limits.toml"
design  = "designs/spc_station.json"

# 93,000 cells a copy: every tool gets three times its stock time-out
patience = 3

[files]
synth = "build/spc_station/results/1_2_yosys.v"
odb   = "build/spc_station/results/6_final.odb"
gds   = "build/spc_station/results/6_final.gds"

# The partition is tested where it stands, in the top's testbench, whose
# SRAMs need their model
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

# ------------------------------------------------------------------
# Partition port budgets, derived in the budgets document
# ------------------------------------------------------------------

# hit link, straight from the top's south pins through buffers
[[timing.port]]
name      = ["hit_valid", "hit_data*"]
input_ns  = [0.0, 7.6]

[[timing.port]]
name      = ["hit_ready"]
output_ns = [0.0, 8.2]

# template broadcast and window close from top flops
[[timing.port]]
name      = ["tpl_*", "win_*"]
input_ns  = [0.0, 6.0]

# segments to the top's input registers
[[timing.port]]
name      = ["seg_*"]
output_ns = [0.0, 6.0]

# scan chains, 40% of the period each way
[[timing.port]]
name      = ["scan_in*"]
input_ns  = [0.0, 4.99]

[[timing.port]]
name      = ["scan_out*"]
output_ns = [0.0, 4.99]

# configuration ring, on ring_clk in operation and on clk in shift mode
[[timing.port]]
name      = ["ring_in_*"]
modes     = ["func"]
input_ns  = [0.0, 40.0]

[[timing.port]]
name      = ["ring_out_*"]
modes     = ["func"]
output_ns = [0.0, 70.0]

[[timing.port]]
name      = ["ring_in_*", "ring_out_*"]
modes     = ["shift"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]

# the top's clock tree and buffers
[[timing.port]]
name   = ["clk", "ring_clk"]
driver = "sky130_fd_sc_hd__clkbuf_8"

[[timing.port]]
name    = ["*"]
driver  = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/spc_station.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/spc_station.sdc"]
