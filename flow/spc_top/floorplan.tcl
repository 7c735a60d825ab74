# ------------------------------------------------------------------------------
#  floorplan.tcl  Partitions, SRAM columns and keep-outs of spc_top
# ------------------------------------------------------------------------------

set block [ord::get_db_block]

proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Instances of one master, keyed by the index in their instance name
proc instances_by_index {master_name pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} {
            continue
        }
        if {![regexp $pattern [$inst getName] -> index]} {
            utl::error FLW 901 "[$inst getName] has no index matching $pattern"
        }
        dict set found $index $inst
    }
    return $found
}

# Placed through odb because the partitions reach the die edge, past the
# last whole row of the core that place_macro insists on
proc place_fixed {inst x y orientation} {
    $inst setOrient $orientation
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    if {[$box xMin] != [dbu $x] || [$box yMin] != [dbu $y]} {
        utl::error FLW 906 "[$inst getName] landed at [$box xMin] [$box yMin]"
    }
}

proc add_blockage {x1 y1 x2 y2 kind} {
    set blockage [odb::dbBlockage_create [ord::get_db_block] \
        [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]]
    if {$kind eq "soft"} {
        $blockage setSoft
    }
    return $blockage
}

# ------------------------------------------------------------------------------
#  Outline
# ------------------------------------------------------------------------------

set die        [$block getDieArea]
set die_width  [um [$die dx]]
set die_height [um [$die dy]]

set stations [instances_by_index spc_station {u_station_(\d+)}]
set srams    [instances_by_index sky130_sram_1kbyte_1rw1r_32x256_8 {u_sram_(\d+)}]
if {[dict size $stations] != 4 || [dict size $srams] != 8} {
    utl::error FLW 902 "expected 4 partitions and 8 SRAMs, found\
        [dict size $stations] and [dict size $srams]"
}

set station_master [[dict get $stations 0] getMaster]
set station_width  [um [$station_master getWidth]]
set station_height [um [$station_master getHeight]]
set sram_master    [[dict get $srams 0] getMaster]
set sram_width     [um [$sram_master getWidth]]
set sram_height    [um [$sram_master getHeight]]

set column_width   [expr {$die_width - 2 * $station_width}]
set channel_height [expr {$die_height - 2 * $station_height}]
set middle_y       [expr {$die_height / 2.0}]

# ------------------------------------------------------------------------------
#  Partitions
# ------------------------------------------------------------------------------

# Copies are mirrored, never rotated, so every pin group faces the centre
set east_x  [expr {$station_width + $column_width}]
set north_y [expr {$station_height + $channel_height}]

place_fixed [dict get $stations 0] 0        0        R0
place_fixed [dict get $stations 1] 0        $north_y MX
place_fixed [dict get $stations 2] $east_x  $north_y R180
place_fixed [dict get $stations 3] $east_x  0        MY

# ------------------------------------------------------------------------------
#  SRAM columns
# ------------------------------------------------------------------------------

# The east strip holds the mirror filter and ranker and takes every segment
# bus, so it and the spine are wider than the plan's 150 and 60 um. Each
# partition's pin group reaches 284 um from its inner edge, and C23 is tall
# enough to lie beside all four groups. Beside SRAM rows 2 and 3 only the
# strips and the spine carry vertical wires, and the fan-in to the groups
# overflowed there while C23 was 240 um high.
set west_strip_width 150.0
set east_strip_width 220.0
set middle_channel   620.0
set outer_channel    120.0
set middle_band      240.0

set left_x  [expr {$station_width + $west_strip_width}]
set right_x [expr {$die_width - $station_width - $east_strip_width - $sram_width}]
set spine_width [expr {$right_x - $left_x - $sram_width}]

# SRAM top edges sit 1.1 um above a multiple of 6.9 um, where the dout1
# and port 0 pins have routed. Other offsets (2.5 and 3.6 um) overflowed.
set grid_pitch  6.9
set grid_offset 1.1

proc snap_top {top direction} {
    upvar grid_pitch pitch grid_offset offset
    set steps [expr {($top - $offset) / $pitch}]
    switch $direction {
        up      { set steps [expr {ceil($steps - 1e-6)}] }
        down    { set steps [expr {floor($steps + 1e-6)}] }
        nearest { set steps [expr {round($steps)}] }
    }
    return [expr {$steps * $pitch + $offset}]
}

# Rows counted from the south, rows 2 and 3 facing dout1 into C23
set row2_top [snap_top [expr {$middle_y - $middle_channel / 2.0}] nearest]
set row3_bottom [expr {$row2_top + $middle_channel}]
set row3_top [snap_top [expr {$row3_bottom + $sram_height}] up]
set row3_bottom [expr {$row3_top - $sram_height}]
set row1_top [snap_top [expr {$row2_top - $sram_height - $outer_channel}] down]
set row4_top [snap_top [expr {$row3_top + $outer_channel + $sram_height}] up]

set row_bottom [dict create \
    1 [expr {$row1_top - $sram_height}] \
    2 [expr {$row2_top - $sram_height}] \
    3 $row3_bottom \
    4 [expr {$row4_top - $sram_height}]]
set row_orientation [dict create 1 R0 2 R0 3 MX 4 MX]

set south_strip [dict get $row_bottom 1]
set north_strip [expr {$die_height - $row4_top}]
if {$south_strip < 40.0 || $north_strip < 40.0} {
    utl::error FLW 903 "SRAM columns leave [format %.1f $south_strip] and\
        [format %.1f $north_strip] um at the die edges, under 40 um"
}

# SRAMs 0 to 3 fill column L from the south, 4 to 7 column R
foreach index [lsort -integer [dict keys $srams]] {
    set row [expr {$index % 4 + 1}]
    set x   [expr {$index < 4 ? $left_x : $right_x}]
    place_fixed [dict get $srams $index] $x [dict get $row_bottom $row] \
        [dict get $row_orientation $row]
}

utl::info FLW 904 [format "die %.2f x %.2f um, partition %.2f x %.2f um,\
    channel %.2f um, spine %.2f um" $die_width $die_height $station_width \
    $station_height $channel_height $spine_width]
utl::info FLW 905 [format "SRAM tops %.2f %.2f %.2f %.2f um, C12 %.2f um,\
    C23 %.2f um, C34 %.2f um" $row1_top $row2_top $row3_top $row4_top \
    [expr {[dict get $row_bottom 2] - $row1_top}] \
    [expr {$row3_bottom - $row2_top}] \
    [expr {[dict get $row_bottom 4] - $row3_top}]]

# ------------------------------------------------------------------------------
#  Keep-outs
# ------------------------------------------------------------------------------

# Partition channels carry pins and the ring, never cells, except an island
# of rows at the west end of the west channel for the pin buffers of the
# ring and reset inputs. Without rows there the ring_clk pin buffer was
# legalized about 2 mm east of its pin, and the pin drove that wire with a
# slew of 1.8 ns at ss_100C_1v60 against 1.0 ns (run top_27). An island
# of 40 um was full of the placement's repeaters for the channel's wires
# before the tree's stage added the pin buffer, which again landed at
# x = 1,976 um (run top_29), so the island is 100 um long.
set pin_island 100.0
add_blockage $pin_island $station_height $station_width $north_y hard
add_blockage $east_x $station_height $die_width $north_y hard

# Mid-height band across the column holds buffers only
set column_east [expr {$station_width + $column_width}]
add_blockage $station_width [expr {$middle_y - $middle_band / 2.0}] \
    $column_east [expr {$middle_y + $middle_band / 2.0}] soft

# In C12 and C34 only the capture flops may sit, in the rows next to the
# dout1 pins. A cell further in can reach the strips only around an SRAM,
# and such detours overflowed global routing across the column. C23 stays
# open, so that the top's logic gathers beside the pin groups. Confined to
# the strips, the ranker spread along the east strip past SRAM row 2, and
# its own nets made half of the vertical crossings there.
set capture_depth 16.0
set buffer_depth  13.6
foreach {low high} [list \
        [expr {$row1_top + $capture_depth}] [expr {[dict get $row_bottom 2] - $buffer_depth}] \
        [expr {$row3_top + $buffer_depth}] [expr {[dict get $row_bottom 4] - $capture_depth}]] {
    add_blockage $left_x $low [expr {$left_x + $sram_width}] $high hard
    add_blockage $right_x $low [expr {$right_x + $sram_width}] $high hard
}

# The dout0 pins of SRAM rows 2 and 3 face C12 and C34. Their buffers
# (sram_buffers.tcl) sit in the rows next to those pins, which the placer
# otherwise leaves empty.
foreach {low high} [list \
        [expr {[dict get $row_bottom 2] - $buffer_depth}] [dict get $row_bottom 2] \
        $row3_top [expr {$row3_top + $buffer_depth}]] {
    add_blockage $left_x $low [expr {$left_x + $sram_width}] $high soft
    add_blockage $right_x $low [expr {$right_x + $sram_width}] $high soft
}

# ------------------------------------------------------------------------------
#  Macro met4 obstructions
# ------------------------------------------------------------------------------

# The macro views come without their met4 obstructions (met4_views.tcl), so
# the global router sees met5 open over them. The same rectangles are drawn
# here as routing obstructions, before the grid is built. The grid keeps its
# met4 straps off the macros as before, except the strap 0.14 um east of
# SRAM column R, which now runs the full height beside it.
set met4 [[ord::get_db_tech] findLayer met4]
set met4_obstructions {}
foreach file $::env(MACRO_MET4_FILES) {
    source $file
}

set drawn 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $met4_obstructions $master_name]} {
        continue
    }
    set box [$inst getBBox]
    set orientation [$inst getOrient]
    if {$orientation ni {R0 MX MY R180}} {
        utl::error FLW 907 "[$inst getName] is placed $orientation"
    }
    foreach rect [dict get $met4_obstructions $master_name] {
        lassign [lmap value $rect {dbu $value}] x1 y1 x2 y2
        if {$orientation in {MY R180}} {
            lassign [list [expr {[$box xMax] - $x2}] [expr {[$box xMax] - $x1}]] x1 x2
        } else {
            lassign [list [expr {[$box xMin] + $x1}] [expr {[$box xMin] + $x2}]] x1 x2
        }
        if {$orientation in {MX R180}} {
            lassign [list [expr {[$box yMax] - $y2}] [expr {[$box yMax] - $y1}]] y1 y2
        } else {
            lassign [list [expr {[$box yMin] + $y1}] [expr {[$box yMin] + $y2}]] y1 y2
        }
        odb::dbObstruction_create $block $met4 $x1 $y1 $x2 $y2
        incr drawn
    }
}
if {$drawn == 0} {
    utl::error FLW 908 "no met4 obstruction drawn over the macros"
}
utl::info FLW 909 "$drawn met4 obstructions drawn over the macros"
