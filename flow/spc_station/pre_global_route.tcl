# ==============================================================================
# pre_global_route.tcl  routing resources and the partition's overflow rule
# ==============================================================================

source [file join [file dirname [info script]] .. common global_route.tcl]
source [file join [file dirname [info script]] .. common allow_congestion.tcl]

# Diode repair waits for detailed routing. After global routing its own
# reroute of the diode nets ran single-threaded for over 15 minutes on the
# route's overflow after placing 6,893 diodes (run station_08).
if {[info commands ::repair_antennas_stock] eq ""} {
    rename ::repair_antennas ::repair_antennas_stock
    proc ::repair_antennas {args} {
        utl::warn FLW 951 "diode repair waits for detailed routing"
        return 0
    }
}
