# ------------------------------------------------------------------------------
#  release_flops.tcl  Capture flops free for repair and legalization
# ------------------------------------------------------------------------------

set released 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} {
        continue
    }
    if {[$inst getPlacementStatus] eq "FIRM"} {
        $inst setPlacementStatus PLACED
        incr released
    }
}
utl::info FLW 934 "$released capture flops released"

source [file join [file dirname [info script]] port_buffers.tcl]
source $::env(FLOW_COMMON)/connect_supplies.tcl
