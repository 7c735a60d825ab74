# ------------------------------------------------------------------------------
#  sram_buffers.tcl  Buffers beside the SRAM port 0 outputs
# ------------------------------------------------------------------------------

# An SRAM output may drive 27.56 fF. The dout0 nets run to the reply mux,
# and 115 of them carried up to 65 fF in run top_14, because the repair's
# buffers were legalized far from the pins. Each dout0 output therefore
# gets a buffer in the channel row nearest its pin. The buffers stay FIRM
# to the end, since legalization moved released ones up to 140 um along
# the packed capture rows. The dout1 outputs keep their capture flops
# alone: buffers beside those of SRAMs 1 and 5 crowded the ranker in C23,
# where the global route kept 869 overflow with them (run top_16) and 324
# without (trial g).

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set halo   [expr {round(5.0 * $dbu)}]
set reach  [expr {round(40.0 * $dbu)}]
set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]

# Each buffer keeps room for a buf_8, since repair sized some of them up
# to buf_6. The taps leave no gap for a buf_16.
set slot [[[ord::get_db] findMaster sky130_fd_sc_hd__buf_8] getWidth]

# Occupied x intervals of each row
set taken {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED} || [[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

set buffer_count 0
foreach sram [$block getInsts] {
    if {[[$sram getMaster] getName] ne "sky130_sram_1kbyte_1rw1r_32x256_8"} {
        continue
    }
    set sram_box [$sram getBBox]

    foreach iterm [$sram getITerms] {
        if {![string match "dout0*" [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]

        # Loads that leave the channel
        set far {}
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            if {[[$load getInst] getPlacementStatus] ne "FIRM"} {
                lappend far $load
            }
        }
        if {![llength $far]} {
            continue
        }

        # Nearest channel row on the pin's side with room at the pin
        lassign [$iterm getAvgXY] ok pin_x pin_y
        set below [expr {abs($pin_y - [$sram_box yMin]) < abs($pin_y - [$sram_box yMax])}]
        set rows {}
        foreach row [$block getRows] {
            set box [$row getBBox]
            if {$pin_x < [$box xMin] || $pin_x > [$box xMax] || abs([$box yMin] - $pin_y) > $reach} {
                continue
            }
            if {$below && [$box yMax] <= [$sram_box yMin] - $halo} {
                lappend rows [list [expr {[$sram_box yMin] - [$box yMax]}] $row]
            } elseif {!$below && [$box yMin] >= [$sram_box yMax] + $halo} {
                lappend rows [list [expr {[$box yMin] - [$sram_box yMax]}] $row]
            }
        }
        set spot ""
        foreach entry [lsort -integer -index 0 $rows] {
            set row [lindex $entry 1]
            set row_box [$row getBBox]
            set row_y [$row_box yMin]
            set site [[$row getSite] getWidth]
            set x [expr {[$row_box xMin] + int(round(($pin_x - $slot / 2 - [$row_box xMin]) / double($site))) * $site}]
            set intervals [expr {[dict exists $taken $row_y] ? [lsort -integer -index 0 [dict get $taken $row_y]] : {}}]
            foreach interval $intervals {
                lassign $interval low high
                if {$x < $high && $x + $slot > $low} {
                    set x [expr {[$row_box xMin] + int(ceil(($high - [$row_box xMin]) / double($site))) * $site}]
                }
            }
            if {abs($x - $pin_x) <= $reach && $x + $slot <= [$row_box xMax]} {
                set spot [list $x $row_y [$row getOrient]]
                break
            }
        }
        if {$spot eq ""} {
            utl::warn FLW 951 "no room beside [$sram getName]/[[$iterm getMTerm] getName] for its buffer"
            continue
        }

        # Buffer between the pin and the distant loads
        set name "[$sram getName]_[regsub -all {[\[\]]} [[$iterm getMTerm] getName] _]buffer"
        set buffer [odb::dbInst_create $block $master [regsub -all {/} $name _]]
        set buffered [odb::dbNet_create $block "[$net getName]_buffered"]
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $buffered
        foreach load $far {
            $load disconnect
            $load connect $buffered
        }
        lassign $spot x y orient
        $buffer setOrient $orient
        $buffer setLocation $x $y
        $buffer setPlacementStatus FIRM
        dict lappend taken $y [list $x [expr {$x + $slot}]]
        incr buffer_count
    }
}

if {$buffer_count == 0} {
    utl::error FLW 952 "no SRAM port 0 output has a load"
}
utl::info FLW 953 "$buffer_count SRAM port 0 outputs buffered beside their pins"
