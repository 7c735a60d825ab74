# ------------------------------------------------------------------------------
#  capture_flops.tcl  dout1 capture flops beside their SRAM pins
# ------------------------------------------------------------------------------

# Port 1 data is valid half a cycle after the read, so each capture flop is
# placed in the channel facing its SRAM's dout1 pins before the scan chains
# are ordered. The flops stay FIRM through global placement and are released
# afterwards, so that repair and legalization can still move them.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set halo  [expr {round(5.0 * $dbu)}]
set reach [expr {round(40.0 * $dbu)}]

# Flop reached from a net through at most two single-output gates
proc capture_flop {net depth} {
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
            return $inst
        }
        if {$depth > 0} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    set found [capture_flop [$output getNet] [expr {$depth - 1}]]
                    if {$found ne ""} {
                        return $found
                    }
                }
            }
        }
    }
    return ""
}

# Fixed cells (taps) already in each row, as x intervals
set obstacles {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} {
        continue
    }
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    dict lappend obstacles [$box yMin] [list [$box xMin] [$box xMax]]
}

set placed_count 0
foreach sram [$block getInsts] {
    if {[[$sram getMaster] getName] ne "sky130_sram_1kbyte_1rw1r_32x256_8"} {
        continue
    }
    set sram_box [$sram getBBox]
    set faces_north [expr {[$sram getOrient] eq "R0"}]

    # Flops by the x of the pin that feeds them
    set flops {}
    foreach iterm [$sram getITerms] {
        if {![string match "dout1*" [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set flop [capture_flop [$iterm getNet] 2]
        if {$flop eq ""} {
            utl::warn FLW 931 "[$sram getName]/[[$iterm getMTerm] getName] reaches no flop"
            continue
        }
        lappend flops [list [lindex [$iterm getAvgXY] 1] $flop]
    }
    set flops [lsort -integer -index 0 $flops]

    # Rows in the channel, nearest the pins first
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMax] < [$sram_box xMin] || [$box xMin] > [$sram_box xMax]} {
            continue
        }
        if {$faces_north && [$box yMin] >= [$sram_box yMax] + $halo} {
            lappend rows [list [expr {[$box yMin] - [$sram_box yMax]}] $row]
        } elseif {!$faces_north && [$box yMax] <= [$sram_box yMin] - $halo} {
            lappend rows [list [expr {[$sram_box yMin] - [$box yMax]}] $row]
        }
    }
    set rows [lmap entry [lsort -integer -index 0 $rows] {lindex $entry 1}]

    # Enough rows to keep every flop within reach of its pin, the flops
    # dealt to them in turn and packed left to right clear of the taps
    set first_pin [lindex $flops 0 0]
    set last_pin  [lindex $flops end 0]
    set total_width 0
    foreach entry $flops {
        incr total_width [[[lindex $entry 1] getMaster] getWidth]
    }
    set span [expr {$last_pin - $first_pin + 2 * $reach}]
    set row_count [expr {max(1, int(ceil($total_width / double($span))))}]
    set cursor [lrepeat [llength $rows] [$sram_box xMin]]

    set index 0
    foreach entry $flops {
        lassign $entry pin_x flop
        set width [[$flop getMaster] getWidth]
        set row_index [expr {$index % $row_count}]
        incr index
        while {1} {
            if {$row_index >= [llength $rows]} {
                utl::error FLW 932 "no room for the capture flops of [$sram getName]"
            }
            set row [lindex $rows $row_index]
            set row_box [$row getBBox]
            set row_y [$row_box yMin]
            set site [[$row getSite] getWidth]
            set x [expr {max([lindex $cursor $row_index], $pin_x - $width / 2)}]
            set x [expr {[$row_box xMin] + int(ceil(($x - [$row_box xMin]) / double($site))) * $site}]
            if {[dict exists $obstacles $row_y]} {
                foreach interval [lsort -integer -index 0 [dict get $obstacles $row_y]] {
                    lassign $interval low high
                    if {$x < $high && $x + $width > $low} {
                        set x [expr {[$row_box xMin] + int(ceil(($high - [$row_box xMin]) / double($site))) * $site}]
                    }
                }
            }
            if {$x + $width <= min([$row_box xMax], [$sram_box xMax] + $reach)} {
                break
            }
            incr row_index $row_count
        }
        $flop setOrient [$row getOrient]
        $flop setLocation $x $row_y
        $flop setPlacementStatus FIRM
        dict lappend obstacles $row_y [list $x [expr {$x + $width}]]
        lset cursor $row_index [expr {$x + $width}]
        incr placed_count
    }
}

utl::info FLW 933 "$placed_count dout1 capture flops placed beside their SRAMs"

source [file join [file dirname [info script]] capture_copies.tcl]
source [file join [file dirname [info script]] sram_buffers.tcl]
