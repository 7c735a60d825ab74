# ==============================================================================
# pre_global_route.tcl  routing resources and the partition's overflow rule
# ==============================================================================

source [file join [file dirname [info script]] .. common global_route.tcl]
source [file join [file dirname [info script]] .. common allow_congestion.tcl]

# met1 and met2 reserved at a fifth
# At a third the route kept 1,165 overflow on met3 and met4 after 30
# congestion iterations (run station_08); at a fifth it ended with none on
# the same clock-tree database, with met2 at 74% of its tracks.
set_global_routing_layer_adjustment met1 0.20
set_global_routing_layer_adjustment met2 0.20
