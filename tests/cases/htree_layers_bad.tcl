# ------------------------------------------------------------------------------
#  htree_layers_bad.tcl  Routed top with an H-tree leg on met2
# ------------------------------------------------------------------------------

# The output net of the first H-tree buffer gets 200 um of met2 beside its
# driver. The H-tree layer check must fail on it.

read_db $::env(GOOD_DB)
set block [ord::get_db_block]

set leg NULL
foreach inst [$block getInsts] {
    if {[string match htree_* [$inst getName]]} {
        set leg [[$inst findITerm X] getNet]
        break
    }
}
if {$leg eq "NULL" || [$leg getWire] eq "NULL"} {
    puts "htree_layers_bad: no routed H-tree leg in $::env(GOOD_DB)"
    exit 1
}

lassign [[[lindex [$leg getITerms] 0] getInst] getLocation] x y
set encoder [odb::dbWireEncoder]
$encoder append [$leg getWire]
$encoder newPath [[ord::get_db_tech] findLayer met2] ROUTED
$encoder addPoint $x $y
$encoder addPoint $x [expr {$y + 200000}]
$encoder end
puts "htree_layers_bad: 200 um of met2 on [$leg getName]"

write_db $::env(BAD_DB)
