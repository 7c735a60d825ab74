# ------------------------------------------------------------------------------
#  port_buffers.tcl  Segment port buffers on their pins' rows
# ------------------------------------------------------------------------------

# Each segment port buffer goes to the east end of the row under its pin,
# so that its met5 run leaves straight east, and repair leaves the run alone.
# Left free, the port buffers and the repair buffers on the 1,350 um runs
# were legalized up to 1,200 um off their pins' rows, and the global router
# put the jogs over the partition, which has no vertical layer.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The buffer's row must lie in its pin's gcell row (6.9 um from the die
# origin). A row across a gcell edge left one vertical step per net, and
# the global router put it at the pin, over the partition.
set gcell [expr {round(6.9 * $dbu)}]

set east_edge [[[$block findInst u_station_3] getBBox] xMin]
set east_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= $east_edge && [$box xMax] > $east_edge - 20 * $dbu} {
        lappend east_rows $row
    }
}
if {[llength $east_rows] == 0} {
    utl::error FLW 936 "no row ends at the east strip edge"
}

set moved 0
foreach bterm [$block getBTerms] {
    if {![string match seg_* [$bterm getName]]} {
        continue
    }
    set net [$bterm getNet]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || [[$driver getMaster] isSequential]} {
        utl::warn FLW 937 "[$bterm getName] has no port buffer"
        continue
    }

    set pin_box [$bterm getBBox]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set pin_gcell [expr {$pin_y / $gcell}]
    set best ""
    foreach row $east_rows {
        set box [$row getBBox]
        if {[$box yMin] / $gcell != $pin_gcell || ([$box yMax] - 1) / $gcell != $pin_gcell} {
            continue
        }
        set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $row]
        }
    }
    if {$best eq ""} {
        utl::error FLW 939 "no row lies in the gcell row of [$bterm getName]"
    }
    set row [lindex $best 1]
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set width [[$driver getMaster] getWidth]
    set x [expr {[$box xMin] + (([$box xMax] - [$box xMin] - $width) / $site - 4) * $site}]

    $driver setOrient [$row getOrient]
    $driver setLocation $x [$box yMin]
    $net setDoNotTouch 1
    incr moved
}
utl::info FLW 938 "$moved segment port buffers moved beside their pins"
