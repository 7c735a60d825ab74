# ------------------------------------------------------------------------------
#  legalize_reach.tcl  Legalization reach over the macros
# ------------------------------------------------------------------------------

# The tree builder and repair_design buffer long wires where they run, which
# can be over an SRAM or a partition, 300 um from the nearest row. The flow
# legalizes them with the stock reach and fails there (DPL-0036), so every
# later legalization gets the reach that placement has in config.mk.
if {[info commands ::detailed_placement_stock] eq ""} {
    rename ::detailed_placement ::detailed_placement_stock
    proc ::detailed_placement {args} {
        ::detailed_placement_stock -max_displacement {1100 400} {*}$args
    }
}
