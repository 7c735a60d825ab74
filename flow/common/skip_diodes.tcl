# ==============================================================================
# skip_diodes.tcl  diode repair left out of global routing
# ==============================================================================

# The caller gives the reason in diode_skip_reason
if {[info commands ::repair_antennas_stock] eq ""} {
    rename ::repair_antennas ::repair_antennas_stock
    proc ::repair_antennas {args} {
        utl::warn FLW 950 $::diode_skip_reason
        return 0
    }
}
