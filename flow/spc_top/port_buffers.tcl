# ------------------------------------------------------------------------------
#  port_buffers.tcl  Segment port buffers on their pins' rows
# ------------------------------------------------------------------------------

# Each segment port buffer goes to the east end of a row under its pin,
# so that its met5 run leaves straight east, and repair leaves the run alone.
# The buffers are fixed there: left movable, legalization took 79 of 162
# across a gcell edge (run top_11).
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

# Fixed cells (taps) near the east end of each row, which the buffers avoid
set fixed_spans [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isFixed]} {
        continue
    }
    set cell [$inst getBBox]
    if {[$cell xMax] <= $east_edge && [$cell xMax] > $east_edge - 40 * $dbu} {
        dict lappend fixed_spans [$cell yMin] [list [$cell xMin] [$cell xMax]]
    }
}

# Each port buffer drives about 1,350 um of met5 and the port load alone.
# The buf_2 that repair left on some of them slewed 2.1 ns at ss_100C_1v60
# (run top_12), and repair cannot resize a fixed cell, so all get a buf_12.
set port_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_12]

set moved 0
set row_used [dict create]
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

    # Timing-driven placement's repair may leave a clkbuf here
    if {![regexp {^sky130_fd_sc_hd__(clk)?buf_\d+$} [[$driver getMaster] getName]]} {
        utl::error FLW 940 "[$bterm getName] is driven by [[$driver getMaster] getName], not a buffer"
    }
    $driver swapMaster $port_master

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
    set used [expr {[dict exists $row_used $row] ? [dict get $row_used $row] : 4 * $site}]
    set x [expr {[$box xMin] + (([$box xMax] - [$box xMin] - $width - $used) / $site) * $site}]
    set spans [expr {[dict exists $fixed_spans [$box yMin]] ? [dict get $fixed_spans [$box yMin]] : {}}]
    foreach span [lsort -integer -decreasing -index 0 $spans] {
        lassign $span fixed_low fixed_high
        if {$x < $fixed_high && $x + $width > $fixed_low} {
            set x [expr {$x - (($x + $width - $fixed_low + $site - 1) / $site) * $site}]
        }
    }
    dict set row_used $row [expr {[$box xMax] - $x + $site}]

    $driver setOrient [$row getOrient]
    $driver setLocation $x [$box yMin]
    $driver setPlacementStatus FIRM
    $net setDoNotTouch 1
    incr moved
}
utl::info FLW 938 "$moved segment port buffers moved beside their pins"
