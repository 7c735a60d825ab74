# ------------------------------------------------------------------------------
#  capture_copies.tcl  A second capture flop for the far partitions
# ------------------------------------------------------------------------------

# Every broadcast bit reached the pin groups of a north and a south partition
# from one flop, so all 256 nets crossed the mid-height cut in each strip
# (1,160 crossing nets against 861 tracks, run top_06). Each capture flop now
# gets a copy that drives the partitions on the other side of the die's
# mid-line, and the copy is left free for global placement to put it between
# its SRAM pin and its pin groups.

set block    [ord::get_db_block]
set middle_y [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]

set copies 0
set moved  0
foreach flop [$block getInsts] {
    if {[$flop getPlacementStatus] ne "FIRM" || ![[$flop getMaster] isSequential]} {
        continue
    }
    set output [$flop findITerm Q]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
    }
    set net [$output getNet]

    # Partition pins beyond the mid-line, as seen from the flop
    lassign [$output getAvgXY] ok flop_x flop_y
    set far {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne "spc_station"} {
            continue
        }
        set box [$inst getBBox]
        set load_y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {($load_y > $middle_y) != ($flop_y > $middle_y)} {
            lappend far $iterm
        }
    }
    if {![llength $far]} {
        continue
    }

    # Same master and inputs, its own output net
    set copy [odb::dbInst_create $block [$flop getMaster] "[$flop getName]_far"]
    foreach iterm [$flop getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
    }
    set copy_net [odb::dbNet_create $block "[$net getName]_far"]
    [$copy findITerm Q] connect $copy_net
    foreach iterm $far {
        $iterm disconnect
        $iterm connect $copy_net
        incr moved
    }
    $copy setLocation [lindex [$flop getLocation] 0] [lindex [$flop getLocation] 1]
    $copy setPlacementStatus PLACED
    incr copies
}

if {$copies == 0} {
    utl::error FLW 934 "no capture flop drives partitions across the mid-line"
}
utl::info FLW 935 "$copies capture flop copies take $moved partition pins across the mid-line"
