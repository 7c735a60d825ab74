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
