# ==============================================================================
# pre_global_place.tcl  the builder's crossbar widened for global placement
# ==============================================================================

set ::env(BUILDER_INFLATE) inflate
source [file join [file dirname [info script]] builder_inflate.tcl]
