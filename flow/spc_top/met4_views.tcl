#!/usr/bin/env tclsh
# ------------------------------------------------------------------------------
#  met4_views.tcl  Macro LEF copies without met4 obstructions
# ------------------------------------------------------------------------------

# The global router gives met5 no capacity over a BLOCK macro that has a met4
# obstruction, so the partitions and SRAMs left met5 closed although their
# views leave it open. The copy drops each macro's met4 obstructions and
# writes their rectangles to a Tcl file, and floorplan.tcl draws them again
# as routing obstructions of the block, which block met4 alone.

if {$argc != 3} {
    puts stderr "usage: met4_views.tcl LEF_IN LEF_OUT RECTS_OUT"
    exit 2
}
lassign $argv lef_in lef_out rects_out

set channel [open $lef_in r]
set lines [split [read $channel] "\n"]
close $channel

set macro ""
set in_obstructions 0
set in_met4 0
set rects {}
set output {}
foreach line $lines {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> name]} {
        set macro $name
    }
    if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obstructions 1
    } elseif {$in_obstructions && [regexp {^\s*END\s*$} $line]} {
        set in_obstructions 0
        set in_met4 0
    }
    if {$in_obstructions && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
        set in_met4 [expr {$layer eq "met4"}]
    }
    if {$in_met4} {
        if {[regexp {^\s*RECT\s+(?:MASK\s+\d+\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)} \
                $line -> x1 y1 x2 y2]} {
            dict lappend rects $macro [list $x1 $y1 $x2 $y2]
        } elseif {![regexp {^\s*LAYER\s} $line]} {
            puts stderr "met4_views: unexpected met4 obstruction line in $lef_in: $line"
            exit 1
        }
        continue
    }
    lappend output $line
}
if {[dict size $rects] == 0} {
    puts stderr "met4_views: no met4 obstruction in $lef_in"
    exit 1
}

set channel [open $lef_out.tmp w]
puts -nonewline $channel [join $output "\n"]
close $channel
file rename -force $lef_out.tmp $lef_out

set channel [open $rects_out w]
dict for {name boxes} $rects {
    puts $channel [list dict set met4_obstructions $name $boxes]
}
close $channel
dict for {name boxes} $rects {
    puts "met4_views: $name keeps [llength $boxes] met4 obstructions in [file tail $rects_out]"
}
