# ------------------------------------------------------------------------------
#  pre_cts.tcl  H-tree, then the tree builder's legalization reach
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] htree.tcl]
source [file join [file dirname [info script]] legalize_reach.tcl]
