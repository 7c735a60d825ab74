#!/usr/bin/env tclsh
# ------------------------------------------------------------------------------
#  abstract_outline.tcl  Partition obstructions over the whole outline
# ------------------------------------------------------------------------------

# write_abstract_lef bloats each layer's obstruction to the bounding box of
# its shapes, which grows from the clock tree stage to the routed layout.
# The top is placed with the earlier abstract and signed off with the later
# one, so both are given obstructions over the whole outline. The partition
# routes on met1 to met4 only, and met5 over the partitions carries the
# top's straps and buses, so an obstruction on met5 is left out. The writer
# adds one for the probe buffers that the repair placed in the partition of
# run station_08, whose met5 shapes stand open until they are removed.

if {$argc != 1} {
    puts stderr "usage: abstract_outline.tcl LEF"
    exit 2
}
set path [lindex $argv 0]
set channel [open $path r]
set lines [split [read $channel] "\n"]
close $channel

set size ""
set in_obstructions 0
set skip_layer 0
set changed 0
set output {}
foreach line $lines {
    if {[regexp {^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)} $line -> width height]} {
        set size [list $width $height]
    }
    if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obstructions 1
    } elseif {$in_obstructions && [regexp {^\s*END\s*$} $line]} {
        set in_obstructions 0
    }
    if {$in_obstructions && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
        set skip_layer [expr {$layer eq "met5"}]
    }
    if {$in_obstructions && $skip_layer} {
        continue
    }
    if {$in_obstructions && [regexp {^(\s*)RECT\s} $line -> indent]} {
        if {$size eq ""} {
            puts stderr "abstract_outline: obstruction before SIZE in $path"
            exit 1
        }
        set line [format "%sRECT  0 0 %s %s ;" $indent {*}$size]
        incr changed
    }
    lappend output $line
}
if {$changed == 0} {
    puts stderr "abstract_outline: no obstruction in $path"
    exit 1
}

set channel [open $path w]
puts -nonewline $channel [join $output "\n"]
close $channel
puts "abstract_outline: $changed obstructions of $path cover the outline"
