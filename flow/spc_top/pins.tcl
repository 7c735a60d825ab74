# ------------------------------------------------------------------------------
#  pins.tcl  Top ports by die edge
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# Ports matching a pattern, by bus and bit
proc ports_matching {pattern} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {![string match $pattern $name]} {
            continue
        }
        set base $name
        set bit 0
        regexp {^(.*)\[(\d+)\]$} $name -> base bit
        lappend found [list $base $bit $name]
    }
    set found [lsort -integer -index 1 $found]
    set found [lsort -index 0 $found]
    return [lmap entry $found {lindex $entry 2}]
}

# Partition that a port's net reaches, or -1
proc port_station {name} {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    if {$net eq "NULL"} {
        return -1
    }
    foreach iterm [$net getITerms] {
        if {[regexp {u_station_(\d+)$} [[$iterm getInst] getName] -> index]} {
            return $index
        }
    }
    return -1
}

# Evenly spread positions on a track grid between low and high
proc spread {count low high pitch offset} {
    set first [expr {ceil(($low - $offset) / $pitch)}]
    set last  [expr {floor(($high - $offset) / $pitch)}]
    set tracks [expr {$last - $first + 1}]
    if {$count > $tracks} {
        utl::error FLW 911 "$count pins do not fit $tracks tracks from $low to $high"
    }
    set positions {}
    for {set i 0} {$i < $count} {incr i} {
        set track [expr {$first + round(($i + 0.5) * $tracks / double($count) - 0.5)}]
        lappend positions [expr {$track * $pitch + $offset}]
    }
    return $positions
}

proc place_on_edge {names edge layer positions} {
    upvar 1 die_width die_width die_height die_height
    set size [dict get {met2 {0.28 1.0} met3 {1.0 0.3} met5 {1.6 1.6}} $layer]
    foreach name $names position $positions {
        switch $edge {
            south { set location [list $position 0] }
            north { set location [list $position $die_height] }
            west  { set location [list 0 $position] }
            east  { set location [list $die_width $position] }
        }
        place_pin -pin_name $name -layer $layer -location $location \
            -pin_size $size -force_to_die_boundary
    }
}

# ------------------------------------------------------------------------------
#  Floorplan features
# ------------------------------------------------------------------------------

set station_box {}
set sram_left  $die_width
set sram_right 0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[regexp {u_station_(\d+)$} [$inst getName] -> index]} {
        dict set station_box $index [list [expr {[$box xMin] / double($dbu)}] \
            [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
            [expr {[$box yMax] / double($dbu)}]]
    }
    if {[[$inst getMaster] getName] eq "sky130_sram_1kbyte_1rw1r_32x256_8"} {
        set sram_left  [expr {min($sram_left, [$box xMin] / double($dbu))}]
        set sram_right [expr {max($sram_right, [$box xMax] / double($dbu))}]
    }
}

set west_edge   [lindex [dict get $station_box 0] 2]
set east_edge   [lindex [dict get $station_box 3] 0]
set channel_low [lindex [dict get $station_box 0] 3]
set channel_high [lindex [dict get $station_box 1] 1]
set column_middle [expr {($sram_left + $sram_right) / 2.0}]

proc station_side {index} {
    upvar 1 station_box station_box die_width die_width
    return [expr {[lindex [dict get $station_box $index] 0] < $die_width / 2 ? "west" : "east"}]
}

# Tracks of the pin layers
set met2_pitch 0.46
set met2_offset 0.23
set met3_pitch 0.68
set met3_offset 0.34
set met5_pitch 3.40
set met5_offset 1.70

# ------------------------------------------------------------------------------
#  South edge
# ------------------------------------------------------------------------------

# Hit links run north in the strip beside their partitions. The southern
# station of each pair sits next to the partition edge, so the northern
# station's links pass outside its pin group.
foreach side {west east} low [list $west_edge $sram_right] high [list $sram_left $east_edge] {
    set names {}
    foreach index {0 1 2 3} {
        if {[station_side $index] ne $side} {
            continue
        }
        lappend names {*}[ports_matching hit${index}_valid] \
            {*}[ports_matching hit${index}_ready] {*}[ports_matching hit${index}_data*]
    }
    place_on_edge $names south met2 \
        [spread [llength $names] [expr {$low + 10}] [expr {$high - 10}] $met2_pitch $met2_offset]
}

place_on_edge bc0 south met2 \
    [spread 1 [expr {$column_middle - 5}] [expr {$column_middle + 5}] $met2_pitch $met2_offset]

# The clock enters at the corner beside the chip's clock buffer. The
# partition below blocks met1 to met4, so the pin and trunk use met5.
place_pin -pin_name clk -layer met5 -location [list 5.1 0.8] -pin_size {1.6 1.6}

# ------------------------------------------------------------------------------
#  West edge
# ------------------------------------------------------------------------------

# Ring and reset pins enter through the channel between the west partitions
set names [list {*}[ports_matching ring_in*] ring_clk ring_rst_n rst_n \
    {*}[ports_matching ring_out*]]
place_on_edge $names west met3 \
    [spread [llength $names] [expr {$channel_low + 4}] [expr {$channel_high - 4}] \
        [expr {2 * $met3_pitch}] $met3_offset]

# ------------------------------------------------------------------------------
#  North edge
# ------------------------------------------------------------------------------

set north {west {} middle {} east {}}
foreach name [list test_mode scan_en {*}[ports_matching scan_in*] {*}[ports_matching scan_out*]] {
    set index [port_station $name]
    set side [expr {$index < 0 ? "middle" : [station_side $index]}]
    dict lappend north $side $name
}
foreach side {west middle east} low [list $west_edge $sram_left $sram_right] \
        high [list $sram_left $sram_right $east_edge] {
    set names [dict get $north $side]
    if {$side eq "middle"} {
        set low [expr {$column_middle - 25}]
        set high [expr {$column_middle + 25}]
    }
    if {[llength $names] > 0} {
        place_on_edge $names north met2 \
            [spread [llength $names] [expr {$low + 10}] [expr {$high - 10}] \
                [expr {4 * $met2_pitch}] $met2_offset]
    }
}

# ------------------------------------------------------------------------------
#  East edge
# ------------------------------------------------------------------------------

# Segment outputs leave on met5 over the south-east partition, below the
# mid-height band where the output registers sit, on the tracks that the
# supply straps leave free, and 300 um below the partition channel,
# under the partition's own pin group, whose fan-in takes the horizontal
# tracks at the strip edge
set straps {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq "met5"
                    && [$wire xMax] == [$die xMax]} {
                lappend straps [list [expr {[$wire yMin] / double($dbu)}] \
                    [expr {[$wire yMax] / double($dbu)}]]
            }
        }
    }
}

set clearance 2.4
set free_tracks {}
for {set y $met5_offset} {$y < $channel_low - 300} {set y [expr {$y + $met5_pitch}]} {
    set blocked 0
    foreach strap $straps {
        if {$y > [lindex $strap 0] - $clearance && $y < [lindex $strap 1] + $clearance} {
            set blocked 1
            break
        }
    }
    if {!$blocked} {
        lappend free_tracks $y
    }
}

set names [list {*}[ports_matching seg_valid*] {*}[ports_matching seg_data*]]
set count [llength $names]
if {$count > [llength $free_tracks]} {
    utl::error FLW 912 "$count segment pins for [llength $free_tracks] free met5 tracks"
}
set positions {}
for {set i 0} {$i < $count} {incr i} {
    lappend positions [lindex $free_tracks [expr {int(($i + 0.5) * [llength $free_tracks] / $count)}]]
}
place_on_edge $names east met5 $positions

# ------------------------------------------------------------------------------
#  Every signal port placed
# ------------------------------------------------------------------------------

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        utl::error FLW 913 "port [$bterm getName] has no place"
    }
}
