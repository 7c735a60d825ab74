# ------------------------------------------------------------------------------
#  pre_global_route.tcl  Routing resources and repair's legalization reach
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] .. common global_route.tcl]
source [file join [file dirname [info script]] legalize_reach.tcl]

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

# The H-tree's nets are dont_touch, and diode repair stops on them
# (ODB-0373). They are released for the repair alone, so that their long
# met5 wires get diodes too, and held again after it.
if {[info commands ::repair_antennas_stock] eq ""} {
    rename ::repair_antennas ::repair_antennas_stock
    proc ::repair_antennas {args} {
        set held {}
        foreach net [[ord::get_db_block] getNets] {
            if {[$net isDoNotTouch]} {
                $net setDoNotTouch 0
                lappend held $net
            }
        }
        set result [::repair_antennas_stock {*}$args]
        foreach net $held {
            $net setDoNotTouch 1
        }
        return $result
    }
}
