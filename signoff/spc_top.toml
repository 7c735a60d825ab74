include = "signoff/spc_top.limits.toml"
design  = "design.json"

# four partitions of 93,000 cells: every tool gets four times its stock time-out
patience = 4

[files]
synth = "build/spc_top/results/1_2_yosys.v"
odb   = "build/spc_top/results/6_final.odb"
gds   = "build/spc_top/results/6_final.gds"

# The layout is made with run-time copies of both macro views, with gate
# area on every input and without met4 obstructions, which the floorplan
# draws in the block instead (the global router gives met5 no capacity over
# a macro whose view obstructs met4)
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef  = "build/spc_top/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# ------------------------------------------------------------------
# Port budgets the specification leaves to the project
# ------------------------------------------------------------------

# scan chains, 40% of the period each way in both modes
[[timing.port]]
name      = ["scan_in*"]
input_ns  = [0.0, 4.99]

[[timing.port]]
name      = ["scan_out*"]
output_ns = [0.0, 4.99]

# every other port keeps its functional budget in shift mode
[[timing.port]]
name      = ["hit*", "bc0"]
modes     = ["shift"]
input_ns  = [0.0, 5.6]
output_ns = [0.0, 6.2]

[[timing.port]]
name      = ["seg_*"]
modes     = ["shift"]
output_ns = [0.0, 6.2]

# the ring runs on clk in shift mode
[[timing.port]]
name      = ["ring_in_*", "ring_out_*"]
modes     = ["shift"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]

# the SRAMs' view limits their inputs to a 0.04 ns slew, which no cell
# meets, so their inputs are held to the SDC's 1.0 ns
[[timing.macro_pin]]
name   = ["u_template_store/u_sram_*/u_macro/addr*", "u_template_store/u_sram_*/u_macro/din0*",
          "u_template_store/u_sram_*/u_macro/wmask0*", "u_template_store/u_sram_*/u_macro/csb*",
          "u_template_store/u_sram_*/u_macro/web0", "u_template_store/u_sram_*/u_macro/clk*"]
reason = "the SRAM view's 0.04 ns input slew limit is met by no cell"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/spc_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/spc_top.sdc"]

# ------------------------------------------------------------------
# Hardened partition
# ------------------------------------------------------------------

[[macro]]
name = "spc_station"
lef  = "build/spc_top/views/spc_station.lef"
gds  = "build/spc_station/results/6_final.gds"
lib  = { slow = "build/spc_station/views/spc_station_slow.lib", typical = "build/spc_station/views/spc_station_typ.lib", fast = "build/spc_station/views/spc_station_fast.lib" }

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

# ------------------------------------------------------------------
# Crossings between clk and ring_clk
# ------------------------------------------------------------------

# The partitions are timed as macros that take both clocks, so their ring
# and reset pins show as crossings. Inside, each partition releases its
# resets through its own synchronizers, and its sign-off checks them.
[[crossing]]
scheme = "other"
from   = ["rst_n", "ring_rst_n"]
to     = ["u_station_*.rst_n", "u_station_*.ring_rst_n"]
reason = "each partition releases both resets through its own synchronizers, which its own sign-off checks"

[[crossing]]
scheme = "other"
from   = ["u_station_*.ring_out_frame", "u_station_*.ring_out_data"]
reason = "ring bytes pass from node to node on ring_clk, which the partition's timing view does not name at these pins"

[[crossing]]
scheme = "other"
from   = ["u_top_ring.u_node.out_frame", "u_top_ring.u_node.out_data"]
to     = ["u_station_0.ring_in_frame", "u_station_0.ring_in_data"]
reason = "the top's ring node sends to partition 0's node on ring_clk in the functional mode; both nodes run on clk in test mode, and the view's clk arc at these pins is that mode's hold budget"

[[crossing]]
scheme = "synchroniser"
from   = ["u_top_ring.configured", "u_top_ring.u_channel.request_toggle", "u_top_ring.u_channel.response_toggle"]
reason = "toggles of the command handshake and the configured flag, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_top_ring.u_channel.command_data", "u_top_ring.u_channel.response_data"]
reason = "command and reply words are held until the far side has synchronized the toggle that announces them"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
reason = "each reset is released through a synchronizer in every domain it clears, the far end of each handshake included"
