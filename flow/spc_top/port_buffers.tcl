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
    set best ""
    foreach row $east_rows {
        set box [$row getBBox]
        set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $row]
        }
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
