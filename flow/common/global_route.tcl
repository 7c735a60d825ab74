# ==============================================================================
# global_route.tcl  routing resources before global routing
# ==============================================================================

source [file join [file dirname [info script]] placement_padding.tcl]
global_connect

# met1 and met2 lose tracks to pin access, so they are reserved more than
# the upper layers. The rails are already counted as blockages, and the
# cells' pins lie on li1, so a third is enough. The placer reads the same
# setting, which is why it is applied only here. met4 keeps a tenth: at
# 15% the repairs' incremental routes of the partition at 30% ended a few
# gcells over capacity, a third of the saved route guides were marked
# congested, and the detailed router refused the global route (run
# station_23); at 10% no guide was (trial g10).
set max_level [[[[ord::get_db] getTech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
foreach {layer adjustment} {met1 0.30 met2 0.30 met3 0.20 met4 0.10 met5 0.15} {
  if {[[[[ord::get_db] getTech] findLayer $layer] getRoutingLevel] <= $max_level} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
