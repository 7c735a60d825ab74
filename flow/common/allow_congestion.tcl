# ==============================================================================
# allow_congestion.tcl  incremental global routes keep their overflow
# ==============================================================================

# The flow ends each incremental route without -allow_congestion, so a route
# that was allowed its overflow stops at the first repair (GRT-0116), or
# spends its iterations on the old overflow. The incremental routes get the
# same allowance as the main route.
if {[info commands ::global_route_stock] eq ""} {
    rename ::global_route ::global_route_stock
    proc ::global_route {args} {
        if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
            lappend args -allow_congestion
        }
        ::global_route_stock {*}$args
    }
}

# The diode repair routes incrementally inside the command, where the
# wrapper above does not reach, so the router's own setting is raised
# too. Alone it did not keep run station_23's global route; with met4's
# smaller adjustment (global_route.tcl) it ran in trial g10.
grt::set_allow_congestion 1
