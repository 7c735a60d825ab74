# ==============================================================================
# post_global_place.tcl  the builder's own cells back, then the supplies
# ==============================================================================

set ::env(BUILDER_INFLATE) restore
source [file join [file dirname [info script]] builder_inflate.tcl]
source [file join [file dirname [info script]] .. common connect_supplies.tcl]
