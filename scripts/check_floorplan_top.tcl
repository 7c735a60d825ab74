# ------------------------------------------------------------------------------
#  check_floorplan_top.tcl  Floorplan targets of the placed spc_top
# ------------------------------------------------------------------------------

# Usage: CHECK_DB=placed.odb [CHECK_CONFIG=flow/spc_top/config.mk]
#        openroad -no_splash -exit scripts/check_floorplan_top.tcl

set failures 0
set passes   0

proc result {ok name detail} {
    upvar #0 failures failures passes passes
    if {$ok} {
        incr passes
        puts [format "PASS  %-22s %s" $name $detail]
    } else {
        incr failures
        puts [format "FAIL  %-22s %s" $name $detail]
    }
}

proc um {value} {
    return [expr {$value / 1000.0}]
}

proc box_um {box} {
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# ------------------------------------------------------------------------------
#  Targets
# ------------------------------------------------------------------------------

set west_strip_width  150.0
set east_strip_width  220.0
set spine_width       120.0
set channel_max        40.0
set middle_channel    620.0
set middle_band       240.0
set outer_channel_min 120.0
set aspect_low          1.15
set aspect_high         1.25
set grid_pitch          6.9
set grid_low            0.8
set grid_high           1.5
set capture_distance   60.0
set strip_util_max     65.0
set top_layer          met5
set station_layer      met4

if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
    puts "FAIL  input                  no placed database in CHECK_DB"
    exit 1
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
if {[$block getDbUnitsPerMicron] != 1000} {
    puts "FAIL  input                  database units are not 1000 per um"
    exit 1
}

set die [$block getDieArea]
lassign [box_um $die] die_x1 die_y1 die_x2 die_y2
set die_width  [expr {$die_x2 - $die_x1}]
set die_height [expr {$die_y2 - $die_y1}]

# ------------------------------------------------------------------------------
#  Macros and outline
# ------------------------------------------------------------------------------

set stations {}
set srams {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "spc_station" && [regexp {u_station_(\d+)$} [$inst getName] -> index]} {
        dict set stations $index $inst
    } elseif {$master eq "sky130_sram_1kbyte_1rw1r_32x256_8"} {
        lappend srams $inst
    }
}
result [expr {[dict size $stations] == 4 && [llength $srams] == 8}] macros \
    "[dict size $stations] partitions, [llength $srams] SRAMs"
if {[dict size $stations] != 4 || [llength $srams] != 8} {
    puts "floorplan check: $passes passed, $failures failed"
    exit 1
}

set station_master [[dict get $stations 0] getMaster]
set station_width  [um [$station_master getWidth]]
set station_height [um [$station_master getHeight]]
set column_width   [expr {$die_width - 2 * $station_width}]
set channel        [expr {$die_height - 2 * $station_height}]
set aspect         [expr {$die_width / $die_height}]

result [expr {abs($column_width - ($west_strip_width + $east_strip_width + $spine_width + 2 * 479.78)) < 0.5}] \
    outline [format "die %.2f x %.2f um, column %.2f um" $die_width $die_height $column_width]
result [expr {$aspect >= $aspect_low && $aspect <= $aspect_high}] aspect [format "%.3f" $aspect]
result [expr {$channel > 0 && $channel <= $channel_max + 0.01}] partition_channel \
    [format "%.2f um between north and south partitions" $channel]

# Quadrant and orientation of each partition copy, never rotated
set expected {0 {west south R0} 1 {west north MX} 2 {east north R180} 3 {east south MY}}
foreach index {0 1 2 3} {
    set inst [dict get $stations $index]
    lassign [box_um [$inst getBBox]] x1 y1 x2 y2
    lassign [dict get $expected $index] want_x want_y want_orient
    set side_x [expr {($x1 + $x2) / 2 < $die_width / 2 ? "west" : "east"}]
    set side_y [expr {($y1 + $y2) / 2 < $die_height / 2 ? "south" : "north"}]
    set at_edge [expr {($want_x eq "west" ? $x1 == $die_x1 : $x2 == $die_x2)
                    && ($want_y eq "south" ? $y1 == $die_y1 : $y2 == $die_y2)}]
    result [expr {$side_x eq $want_x && $side_y eq $want_y && [$inst getOrient] eq $want_orient
                  && $at_edge && [$inst getPlacementStatus] in {FIRM FIXED LOCKED}}] \
        orientation_station$index "$side_y-$side_x [$inst getOrient], [$inst getPlacementStatus]"
}

# SRAM columns, rows and grid
set columns {}
set sram_tops {}
set sram_ok 1
set sram_detail {}
foreach inst $srams {
    lassign [box_um [$inst getBBox]] x1 y1 x2 y2
    dict lappend columns $x1 [list $y1 $y2 [$inst getOrient]]
    set remainder [expr {fmod($y2, $grid_pitch)}]
    if {$remainder < $grid_low - 0.005 || $remainder > $grid_high + 0.005} {
        set sram_ok 0
        lappend sram_detail "[$inst getName] top [format %.2f $y2]"
    }
}
result $sram_ok sram_grid [expr {$sram_ok ? "every top edge 0.8 to 1.5 um above a multiple of 6.9 um" : [join $sram_detail ", "]}]

set column_ok [expr {[dict size $columns] == 2}]
set channel_detail {}
if {$column_ok} {
    lassign [lsort -real [dict keys $columns]] left_x right_x
    set west_strip [expr {$left_x - $station_width}]
    set spine [expr {$right_x - $left_x - 479.78}]
    set east_strip [expr {$die_width - $station_width - $right_x - 479.78}]
    result [expr {abs($west_strip - $west_strip_width) < 0.5 && abs($east_strip - $east_strip_width) < 0.5
                  && abs($spine - $spine_width) < 0.5}] strips \
        [format "west %.2f, spine %.2f, east %.2f um" $west_strip $spine $east_strip]
    foreach x [list $left_x $right_x] {
        set rows [lsort -real -index 0 [dict get $columns $x]]
        if {[llength $rows] != 4} {
            set column_ok 0
            continue
        }
        set orients [lmap row $rows {lindex $row 2}]
        if {$orients ne {R0 R0 MX MX}} {
            set column_ok 0
            lappend channel_detail "column at [format %.1f $x] faces $orients"
        }
        set c12 [expr {[lindex $rows 1 0] - [lindex $rows 0 1]}]
        set c23 [expr {[lindex $rows 2 0] - [lindex $rows 1 1]}]
        set c34 [expr {[lindex $rows 3 0] - [lindex $rows 2 1]}]
        set middle [expr {([lindex $rows 2 0] + [lindex $rows 1 1]) / 2}]
        if {$c12 < $outer_channel_min || $c34 < $outer_channel_min
                || $c23 < $middle_channel || $c23 > $middle_channel + $grid_pitch
                || abs($middle - $die_height / 2) > $grid_pitch} {
            set column_ok 0
        }
        lappend channel_detail [format "C12 %.1f C23 %.1f C34 %.1f" $c12 $c23 $c34]
    }
}
result $column_ok sram_columns [join [lsort -unique $channel_detail] ", "]

# No macro overlaps another or leaves the die
set boxes {}
set outside 0
set overlaps 0
foreach inst [concat [dict values $stations] $srams] {
    lassign [box_um [$inst getBBox]] x1 y1 x2 y2
    if {$x1 < $die_x1 || $y1 < $die_y1 || $x2 > $die_x2 || $y2 > $die_y2} {
        incr outside
    }
    foreach other $boxes {
        lassign $other ox1 oy1 ox2 oy2
        if {$x1 < $ox2 && $ox1 < $x2 && $y1 < $oy2 && $oy1 < $y2} {
            incr overlaps
        }
    }
    lappend boxes [list $x1 $y1 $x2 $y2]
}
result [expr {$outside == 0 && $overlaps == 0}] macro_overlap \
    "$outside macros outside the die, $overlaps overlapping pairs"

# ------------------------------------------------------------------------------
#  Keep-outs
# ------------------------------------------------------------------------------

set hard {}
set soft {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        lappend soft [box_um [$blockage getBBox]]
    } else {
        lappend hard [box_um [$blockage getBBox]]
    }
}

# Both partition channels carry a hard blockage over their full length,
# but for an island of rows for the ring's pin buffers, at most 100 um long,
# at the west end of the west channel
set pin_island_max 100.0
set covered 0
foreach area $hard {
    lassign $area x1 y1 x2 y2
    if {$y1 <= $station_height + 0.01 && $y2 >= $die_height - $station_height - 0.01
            && $x2 - $x1 >= $station_width - $pin_island_max - 0.01} {
        incr covered
    }
}
result [expr {$covered >= 2}] channel_keepout "$covered of 2 partition channels blocked"
result [expr {[llength $soft] >= 1}] band_keepout "[llength $soft] soft blockages"

# Standard cells off the macros and hard blockages, and only buffers and
# capture flops in the mid-height band across the column
set band_low [expr {$die_height / 2 - $middle_band / 2}]
set band_high [expr {$die_height / 2 + $middle_band / 2}]
set inside_macro 0
set inside_hard 0
set band_logic 0
set band_example {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} {
        continue
    }
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
        continue
    }
    lassign [box_um [$inst getBBox]] x1 y1 x2 y2
    foreach area $boxes {
        lassign $area mx1 my1 mx2 my2
        if {$x1 < $mx2 && $mx1 < $x2 && $y1 < $my2 && $my1 < $y2} {
            incr inside_macro
        }
    }
    foreach area $hard {
        lassign $area hx1 hy1 hx2 hy2
        if {$x1 < $hx2 && $hx1 < $x2 && $y1 < $hy2 && $hy1 < $y2} {
            incr inside_hard
        }
    }
    if {$y1 >= $band_low && $y2 <= $band_high && $x1 >= $station_width
            && $x2 <= $die_width - $station_width} {
        set name [$master getName]
        if {![regexp {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf|inv|clkinv|conb)} $name]
                && ![$master isSequential]} {
            incr band_logic
            if {[llength $band_example] < 3} {
                lappend band_example [$inst getName]
            }
        }
    }
}
result [expr {$inside_macro == 0}] cells_on_macros "$inside_macro cells overlap a macro"
result [expr {$inside_hard == 0}] cells_in_channels "$inside_hard cells in a hard blockage"
result [expr {$band_logic <= 20}] mid_band_logic \
    "$band_logic logic cells in the mid-height band (at most 20) [join $band_example { }]"

# Capture flops beside the dout1 pins, through at most two buffers
proc capture_loads {net depth} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        if {[$master isSequential]} {
            lappend found $inst
        } elseif {$depth > 0} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[capture_loads [$output getNet] [expr {$depth - 1}]]
                }
            }
        }
    }
    return $found
}

set far 0
set flops 0
set farthest 0.0
foreach sram $srams {
    foreach iterm [$sram getITerms] {
        if {![string match "dout1*" [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        lassign [$iterm getAvgXY] ok pin_x pin_y
        foreach inst [capture_loads [$iterm getNet] 2] {
            # The copies for the far partitions are placed freely and timed
            if {[string match *_far [$inst getName]]} {
                continue
            }
            incr flops
            set box [$inst getBBox]
            set distance [expr {hypot(([$box xMin] + [$box xMax]) / 2.0 - $pin_x,
                                      ([$box yMin] + [$box yMax]) / 2.0 - $pin_y) / 1000.0}]
            set farthest [expr {max($farthest, $distance)}]
            if {$distance > $capture_distance} {
                incr far
            }
        }
    }
}
result [expr {$flops == 256 && $far == 0}] capture_flops \
    [format "%d flops on dout1, %d farther than %.0f um (farthest %.1f um)" \
        $flops $far $capture_distance $farthest]

# ------------------------------------------------------------------------------
#  Strip utilization
# ------------------------------------------------------------------------------

# Cell area over row area, per region of the central column
lassign [lsort -real [dict keys $columns]] left_x right_x
set regions [list \
    west_strip  [list $station_width 0 $left_x $die_height] \
    spine       [list [expr {$left_x + 479.78}] 0 $right_x $die_height] \
    east_strip  [list [expr {$right_x + 479.78}] 0 [expr {$die_width - $station_width}] $die_height]]
foreach {region area} $regions {
    lassign $area rx1 ry1 rx2 ry2
    set row_area 0.0
    foreach row [$block getRows] {
        lassign [box_um [$row getBBox]] x1 y1 x2 y2
        set overlap [expr {max(0, min($x2, $rx2) - max($x1, $rx1)) * max(0, min($y2, $ry2) - max($y1, $ry1))}]
        set row_area [expr {$row_area + $overlap}]
    }
    set cell_area 0.0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
            continue
        }
        lassign [box_um [$inst getBBox]] x1 y1 x2 y2
        if {($x1 + $x2) / 2 >= $rx1 && ($x1 + $x2) / 2 < $rx2} {
            set cell_area [expr {$cell_area + ($x2 - $x1) * ($y2 - $y1)}]
        }
    }
    set utilization [expr {$row_area > 0 ? 100.0 * $cell_area / $row_area : 100.0}]
    result [expr {$utilization <= $strip_util_max}] util_$region \
        [format "%.1f%% of %.0f um2 (at most %.0f%%)" $utilization $row_area $strip_util_max]
}

# ------------------------------------------------------------------------------
#  Mid-height and column cuts
# ------------------------------------------------------------------------------

# Usable tracks of the given layers across a cut, where no macro blocks
# them within reach of the line and no supply strap sits on them. A
# vertical cut line is crossed by horizontal tracks and the reverse.
set usable_fraction 0.8
set cut_margin       [expr {$middle_band / 2 + 5.0}]
set net_share       0.8

proc strap_intervals {layer_name vertical} {
    set intervals {}
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial]} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer_name} {
                    continue
                }
                if {$vertical} {
                    lappend intervals [list [um [$wire yMin]] [um [$wire yMax]] [um [$wire xMin]] [um [$wire xMax]]]
                } else {
                    lappend intervals [list [um [$wire xMin]] [um [$wire xMax]] [um [$wire yMin]] [um [$wire yMax]]]
                }
            }
        }
    }
    return $intervals
}

# Tracks of a layer along a cut line; free is a list of open intervals
proc cut_tracks {layer_name free position vertical} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set pitch [um [$layer getPitch]]
    set offset [expr {$pitch / 2}]
    set straps [strap_intervals $layer_name $vertical]
    set count 0
    foreach interval $free {
        lassign $interval low high
        for {set track [expr {$offset + ceil(($low - $offset) / $pitch) * $pitch}]} \
                {$track <= $high} {set track [expr {$track + $pitch}]} {
            set blocked 0
            foreach strap $straps {
                lassign $strap s1 s2 along1 along2
                if {$track > $s1 - $pitch && $track < $s2 + $pitch
                        && $position >= $along1 && $position <= $along2} {
                    set blocked 1
                    break
                }
            }
            if {!$blocked} {
                incr count
            }
        }
    }
    return $count
}

# Open intervals of a line after removing macros near it
proc open_intervals {low high macros} {
    set open [list [list $low $high]]
    foreach macro [lsort -real -index 0 $macros] {
        lassign $macro m1 m2
        set next {}
        foreach interval $open {
            lassign $interval a b
            if {$m2 <= $a || $m1 >= $b} {
                lappend next $interval
                continue
            }
            if {$m1 > $a} { lappend next [list $a $m1] }
            if {$m2 < $b} { lappend next [list $m2 $b] }
        }
        set open $next
    }
    return $open
}

# Nets with pins on both sides of a band, short of it on one and past it on
# the other
proc crossing_nets {vertical low high} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        set below 0
        set above 0
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] ok x y
            if {!$ok} {
                continue
            }
            set value [expr {($vertical ? $x : $y) / 1000.0}]
            if {$value < $low} { set below 1 }
            if {$value > $high} { set above 1 }
        }
        foreach bterm [$net getBTerms] {
            lassign [$bterm getFirstPinLocation] ok x y
            if {!$ok} {
                continue
            }
            set value [expr {($vertical ? $x : $y) / 1000.0}]
            if {$value < $low} { set below 1 }
            if {$value > $high} { set above 1 }
        }
        if {$below && $above} {
            incr count
        }
    }
    return $count
}

# Mid-height cut: nets from below C23 to above it, on vertical layers in
# the passages where no macro reaches into C23
set middle_y [expr {$die_height / 2}]
set near {}
foreach area $boxes {
    lassign $area x1 y1 x2 y2
    if {$y1 < $middle_y + $cut_margin && $y2 > $middle_y - $cut_margin} {
        lappend near [list $x1 $x2]
    }
}
set open [open_intervals $die_x1 $die_x2 $near]
set tracks 0
foreach layer {met2 met4} {
    incr tracks [cut_tracks $layer $open $middle_y 0]
}
set usable [expr {int($usable_fraction * $tracks)}]
set crossing [crossing_nets 0 [expr {$middle_y - $cut_margin}] [expr {$middle_y + $cut_margin}]]
result [expr {$crossing <= $net_share * $usable}] mid_height_cut \
    "$crossing nets cross, $usable usable met2 and met4 tracks in [llength $open] passages"

# Column cut: nets from west of an SRAM column to east of it, on met3 in
# the channels and on met5 over the SRAMs
foreach x [list [expr {$left_x + 479.78 / 2}] [expr {$right_x + 479.78 / 2}]] {
    set covering {}
    foreach area $boxes {
        lassign $area x1 y1 x2 y2
        if {$x1 <= $x && $x2 >= $x} {
            lappend covering [list $y1 $y2]
        }
    }
    set channels [open_intervals $die_y1 $die_y2 $covering]
    set tracks [expr {[cut_tracks met3 $channels $x 1]
                      + [cut_tracks met5 [list [list $die_y1 $die_y2]] $x 1]}]
    set usable [expr {int($usable_fraction * $tracks)}]
    set crossing [crossing_nets 1 [expr {$x - 479.78 / 2}] [expr {$x + 479.78 / 2}]]
    result [expr {$crossing <= $net_share * $usable}] column_cut_[expr {$x < $die_width / 2 ? "west" : "east"}] \
        [format "%d nets cross the column at x = %.0f um, %d usable met3 and met5 tracks" $crossing $x $usable]
}

# ------------------------------------------------------------------------------
#  Pins and layers
# ------------------------------------------------------------------------------

proc pin_side {bterm} {
    upvar #0 die_x1 x1 die_y1 y1 die_x2 x2 die_y2 y2
    set sides {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lassign [box_um $box] bx1 by1 bx2 by2
            if {$by1 <= $y1 + 0.01} { lappend sides south }
            if {$by2 >= $y2 - 0.01} { lappend sides north }
            if {$bx1 <= $x1 + 0.01} { lappend sides west }
            if {$bx2 >= $x2 - 0.01} { lappend sides east }
        }
    }
    return [lsort -unique $sides]
}

set side_rules {
    south {hit*_valid hit*_ready hit*_data* bc0 clk}
    east  {seg_valid* seg_data*}
    west  {ring_clk ring_rst_n ring_in_* ring_out_* rst_n}
    north {test_mode scan_en scan_in* scan_out*}
}
set misplaced {}
set layer_misses {}
set checked 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set want ""
    foreach {side patterns} $side_rules {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set want $side
            }
        }
    }
    incr checked
    if {$want eq "" || $want ni [pin_side $bterm]} {
        lappend misplaced "$name:[pin_side $bterm]"
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getRoutingLevel] > [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]} {
                lappend layer_misses $name
            }
        }
    }
}
result [expr {[llength $misplaced] == 0 && $checked == 363}] pin_sides \
    "$checked signal ports, [llength $misplaced] off their edge [lrange $misplaced 0 4]"

# The clock pin at the south-west corner
set clock_ok 0
set clock [$block findBTerm clk]
if {$clock ne "NULL"} {
    foreach bpin [$clock getBPins] {
        foreach box [$bpin getBoxes] {
            lassign [box_um $box] bx1 by1 bx2 by2
            set clock_ok [expr {$bx1 - $die_x1 < 20.0 && $by1 - $die_y1 < 0.01}]
        }
    }
}
result $clock_ok clock_pin "clk within 20 um of the south-west corner"

# Routing layers: ports up to met5, partitions blocking no layer above met4
set station_top 0
foreach mterm [$station_master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach geometry [$mpin getGeometry] {
            set station_top [expr {max($station_top, [[$geometry getTechLayer] getRoutingLevel])}]
        }
    }
}
foreach obstruction [$station_master getObstructions] {
    set station_top [expr {max($station_top, [[$obstruction getTechLayer] getRoutingLevel])}]
}
set station_limit [[[ord::get_db_tech] findLayer $station_layer] getRoutingLevel]
set station_top_name [[[ord::get_db_tech] findRoutingLayer $station_top] getName]
result [expr {[llength $layer_misses] == 0 && $station_top <= $station_limit}] routing_layers \
    "ports up to $top_layer ([llength $layer_misses] above), partition up to $station_top_name"

if {[info exists ::env(CHECK_CONFIG)]} {
    set channel_file [open $::env(CHECK_CONFIG) r]
    set config [read $channel_file]
    close $channel_file
    set max_layer ""
    regexp -line {^\s*export\s+MAX_ROUTING_LAYER\s*[:?]?=\s*(\S+)} $config -> max_layer
    result [expr {$max_layer eq $top_layer}] flow_top_layer "MAX_ROUTING_LAYER = $max_layer"
}

# Supply pins only at the strap ends on the west and east edges
set supply_ok 1
set supply_detail {}
foreach net_name {VDD VSS} {
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set supply_ok 0
        lappend supply_detail "$net_name missing"
        continue
    }
    set ends 0
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lassign [box_um $box] bx1 by1 bx2 by2
            if {[[$box getTechLayer] getName] ne $top_layer || ($bx1 > $die_x1 + 0.01 && $bx2 < $die_x2 - 0.01)} {
                set supply_ok 0
            }
            incr ends
        }
    }
    lappend supply_detail "$net_name $ends"
}
foreach inst [concat [dict values $stations] $srams] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            set supply_ok 0
            lappend supply_detail "[$inst getName]/[[$iterm getMTerm] getName] open"
        }
    }
}
result $supply_ok supply_pins "strap-end pins: [join $supply_detail {, }]"

puts "floorplan check: $passes passed, $failures failed"
exit [expr {$failures > 0}]
