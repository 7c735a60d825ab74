# ==============================================================================
# pre_global_route.tcl  routing resources and the partition's overflow rule
# ==============================================================================

source [file join [file dirname [info script]] .. common global_route.tcl]
source [file join [file dirname [info script]] .. common allow_congestion.tcl]

# Diode repair is left out. After global routing its own reroute of the
# diode nets ran single-threaded for over 15 minutes on the route's
# overflow after placing 6,893 diodes, and after detailed routing the
# routing that followed it started again from 73,172 markers (run
# station_08).
set diode_skip_reason "diode repair is left out of the partition's route"
source [file join [file dirname [info script]] .. common skip_diodes.tcl]
