# ------------------------------------------------------------------------------
#  check_htree_layers.tcl  H-tree legs on met4 and met5 only
# ------------------------------------------------------------------------------

# Usage: CHECK_DB=routed.odb openroad -no_splash -exit scripts/check_htree_layers.tcl
#
# A leg is a net on the way from the clk pin through the H-tree's buffers
# to a partition's clock pin. Wire below met4 may serve pin access
# alone, at most pin_allowance um for each pin of the leg. On a database
# with global routing only, a guide below met4 counts as a leg segment
# where its gcell holds no pin of the leg.

set pin_allowance 10.0
set leg_layers    {met4 met5}

if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
    puts "FAIL  htree_layers           no routed database in CHECK_DB"
    exit 1
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The legs from the clk pin to the partitions' clock pins: the nets met on
# the way through buffers, without the fifth branch to the top's own tree
proc is_partition_clock {iterm} {
    expr {[[[$iterm getInst] getMaster] isBlock] && [[$iterm getMTerm] getName] eq "clk"}
}
proc legs_to_taps {net depth} {
    if {$depth > 12} {
        return {}
    }
    set found {}
    set reaches 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[is_partition_clock $iterm]} {
            set reaches 1
            continue
        }
        set inst [$iterm getInst]
        if {![string match htree_* [$inst getName]]} {
            continue
        }
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
            set below [legs_to_taps $output [expr {$depth + 1}]]
            if {[llength $below]} {
                set found [concat $found $below]
                set reaches 1
            }
        }
    }
    if {$reaches} {
        lappend found $net
    }
    return $found
}

set legs [legs_to_taps [[$block findBTerm clk] getNet] 0]
set taps 0
foreach net $legs {
    foreach iterm [$net getITerms] {
        if {[is_partition_clock $iterm]} {
            incr taps
        }
    }
}
if {$taps != 4} {
    puts "FAIL  htree_layers           the legs reach $taps partition clock pins, not 4"
    exit 1
}

# Pin boxes of a leg, for the guide test
proc pin_boxes {net} {
    set boxes {}
    foreach iterm [$net getITerms] {
        lappend boxes [[$iterm getInst] getBBox]
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            lappend boxes [$bpin getBBox]
        }
    }
    return $boxes
}

proc overlaps {a b} {
    expr {[$a xMin] <= [$b xMax] && [$b xMin] <= [$a xMax] && [$a yMin] <= [$b yMax] && [$b yMin] <= [$a yMax]}
}

set routed 0
set guided 0
set misses {}
foreach net $legs {
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    set wire [$net getWire]
    set lower 0.0
    if {$wire ne "NULL"} {
        incr routed
        set path_iterator [odb::dbWirePathItr]
        $path_iterator begin $wire
        set path [odb::dbWirePath]
        set path_shape [odb::dbWirePathShape]
        while {[$path_iterator getNextPath $path]} {
            while {[$path_iterator getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia] || [[$shape getTechLayer] getName] in $leg_layers} {
                    continue
                }
                set lower [expr {$lower + double(max([$shape getDX], [$shape getDY])) / $dbu}]
            }
        }
        if {$lower > $pin_allowance * $pins} {
            lappend misses [format "%s %.1f um" [$net getName] $lower]
        }
    } elseif {[llength [$net getGuides]] > 0} {
        incr guided
        set boxes [pin_boxes $net]
        set off_pin 0
        foreach guide [$net getGuides] {
            if {[[$guide getLayer] getName] in $leg_layers} {
                continue
            }
            set at_pin 0
            foreach box $boxes {
                if {[overlaps [$guide getBox] $box]} {
                    set at_pin 1
                    break
                }
            }
            if {!$at_pin} {
                incr off_pin
            }
        }
        if {$off_pin > 0} {
            lappend misses "[$net getName] $off_pin guides"
        }
    }
}

set judged [expr {$routed + $guided}]
if {$judged < [llength $legs]} {
    puts "FAIL  htree_layers           [expr {[llength $legs] - $judged}] of [llength $legs] legs have neither wire nor guides"
    exit 1
}
if {[llength $misses]} {
    puts "FAIL  htree_layers           [llength $misses] of [llength $legs] legs below met4: [join [lrange $misses 0 9] {, }]"
    exit 1
}
puts "PASS  htree_layers           [llength $legs] legs on met4 and met5 ($routed routed, $guided guides only)"
