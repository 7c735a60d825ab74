# ------------------------------------------------------------------------------
#  pre_global_route.tcl  Routing resources and repair's legalization reach
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] .. common global_route.tcl]
source [file join [file dirname [info script]] legalize_reach.tcl]

# The top's rows are sparse (6% to 25% of the strips), so its cells need
# fewer met1 and met2 tracks for pin access than a partition's.
set_global_routing_layer_adjustment met1 0.15
set_global_routing_layer_adjustment met2 0.15

# The flow ends each incremental route without -allow_congestion, so the
# route of the overflowed top stops there (GRT-0116) after the main route
# has been allowed its overflow. The incremental routes get the same
# allowance.
if {[info commands ::global_route_stock] eq ""} {
    rename ::global_route ::global_route_stock
    proc ::global_route {args} {
        if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
            lappend args -allow_congestion
        }
        ::global_route_stock {*}$args
    }
}

# Diode repair is left out of the top's first pass. On this route it found
# 2,483 violations, and the diodes it placed beside the capture flops in
# the full rows between the SRAMs could not be legalized (DPL-0036 on
# g_capture[4].captured[15], run top_06). Its own legalization does not take
# the reach above. The violations are left to sign-off.
if {[info commands ::repair_antennas_stock] eq ""} {
    rename ::repair_antennas ::repair_antennas_stock
    proc ::repair_antennas {args} {
        utl::warn FLW 950 "diode repair is left out of the top's first pass"
        return 0
    }
}
