#!/usr/bin/env tclsh
# ------------------------------------------------------------------------------
#  outline.tcl  Die outline of spc_top from the partition abstract
# ------------------------------------------------------------------------------

# Column and channel sizes
set west_strip      150.0
set east_strip      220.0
set spine_width     120.0
set sram_width      479.78
# A multiple of the met3 pitch (58 x 0.68 um), so that the mirrored north
# partitions' pins land on the top's met3 tracks. At 40 um they lay 0.12 um
# off them, and detailed routing reached each one off track.
set channel_height   39.44

# An optional inset gives the core instead of the die
if {$argc != 1 && $argc != 3} {
    puts stderr "usage: outline.tcl STATION_LEF \[INSET_X INSET_Y\]"
    exit 2
}
lassign [lrange $argv 1 2] inset_x inset_y

set channel [open [lindex $argv 0] r]
set lef [read $channel]
close $channel
if {![regexp {MACRO\s+spc_station\s.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)} $lef -> station_width station_height]} {
    puts stderr "outline: no SIZE for spc_station in [lindex $argv 0]"
    exit 1
}

# Die from two partitions across, the column between them and the channel
set column_width [expr {$west_strip + $east_strip + 2 * $sram_width + $spine_width}]
set die_width    [expr {2 * $station_width + $column_width}]
set die_height   [expr {2 * $station_height + $channel_height}]

if {$argc == 1} {
    puts [format "0 0 %.3f %.3f" $die_width $die_height]
} else {
    puts [format "%.3f %.3f %.3f %.3f" $inset_x $inset_y \
        [expr {$die_width - $inset_x}] [expr {$die_height - $inset_y}]]
}
