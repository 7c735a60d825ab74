# ------------------------------------------------------------------------------
#  pre_cts.tcl  H-tree and legalization reach before the tree builder
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] htree.tcl]

# The tree builder buffers long clock wires where they run, which can be
# over an SRAM or a partition, 300 um from the nearest row. The flow's
# legalization after the tree uses the stock reach and fails there
# (DPL-0036), so it gets the reach that placement has in config.mk.
if {[info commands ::detailed_placement_stock] eq ""} {
    rename ::detailed_placement ::detailed_placement_stock
    proc ::detailed_placement {args} {
        ::detailed_placement_stock -max_displacement {1100 400} {*}$args
    }
}
