# ------------------------------------------------------------------------------
#  pre_global_route.tcl  Routing resources and repair's legalization reach
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] .. common global_route.tcl]
source [file join [file dirname [info script]] legalize_reach.tcl]

# The top's rows are sparse (6% to 25% of the strips), so its cells need
# fewer met1 and met2 tracks for pin access than a partition's.
set_global_routing_layer_adjustment met1 0.15
set_global_routing_layer_adjustment met2 0.15

# met5 holds no cell pins, and its straps already count as blockages. A
# gcell holds two met5 tracks, which any reduction rounds down to one, so
# the segment buses over the partition lost half their tracks.
set_global_routing_layer_adjustment met5 0

# Incremental routes keep the main route's allowance of overflow
source [file join [file dirname [info script]] .. common allow_congestion.tcl]

# Diode repair is left out of the top's first pass. On this route it found
# 2,483 violations, and the diodes it placed beside the capture flops in
# the full rows between the SRAMs could not be legalized (DPL-0036 on
# g_capture[4].captured[15], run top_06). Its own legalization does not take
# the reach above. Run in a session of its own after the global route, one
# iteration a call, the repair placed 18,820 diodes and left 87 nets over
# the ratio, but the detailed route then kept 10,581 markers after eight
# iterations against 976 without diodes, most of them met1 and met2 shorts
# where the ranker gathers (trial x3, run top_14). Tried once more on the
# present floorplan, its first round put 13,061 diodes on 2,548 violations
# and the incremental route that follows stopped on congestion (GRT-0232,
# run top_30). The violations are left to sign-off.
set ::diode_skip_reason "diode repair is left out of the top's first pass"
source [file join [file dirname [info script]] .. common skip_diodes.tcl]

# The H-tree's legs, from the clk pin on, run on met4 and met5 only. The
# router's clock layer range holds for every net marked as a clock, so the
# nets below the H are marked as signal nets for the global route and
# marked back after its repair (antennas.tcl).
set clock_pin_net [[[ord::get_db_block] findBTerm clk] getNet]
set ::clock_nets_as_signal {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK" && ![string match htree_* [$net getName]] && $net ne $clock_pin_net} {
    $net setSigType SIGNAL
    lappend ::clock_nets_as_signal $net
  }
}
set_routing_layers -clock met4-met5
utl::info FLW 951 "H-tree legs on met4 and met5, [llength $::clock_nets_as_signal] other clock nets routed as signal nets"
