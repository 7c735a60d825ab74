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

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------

# the sustained workload with the ring at its signed-off 100 ns
[power]
workload = "+test=workload +ring_ns=100"

# ------------------------------------------------------------------
# Scan and structure
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to the other"

[[allow]]
what   = "constant_output"
names  = ["seg_data[66]", "seg_data[67]"]
reason = "the station field of a segment is zero at the partition and filled in by the top"

[[allow]]
what   = "unread_input"
names  = ["tpl_row_index"]
reason = "a slot counts its own 16 rows from whichever row it starts on, so the partition needs no row number"

# ------------------------------------------------------------------
# Crossings between clk and ring_clk
# ------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.cfg_ready", "u_ring.u_channel.request_toggle", "u_ring.u_channel.response_toggle"]
reason = "toggles of the command handshake and the configuration-ready flag, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.u_channel.command_data", "u_ring.u_channel.response_data"]
reason = "command and reply words are held until the far side has synchronized the toggle that announces them"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
reason = "each reset is released through a synchronizer in every domain it clears, the far end of each handshake included"
