# ------------------------------------------------------------------------------
#  htree.tcl  Main clock H-tree from the corner pin to the taps
# ------------------------------------------------------------------------------

source $::env(FLOW_COMMON)/placement_padding.tcl

set block [ord::get_db_block]

set tree_cell   sky130_fd_sc_hd__clkbuf_16
set tap_cell    sky130_fd_sc_hd__clkbuf_8
set delay_cell  sky130_fd_sc_hd__clkdlybuf4s50_2
set root_cell   sky130_fd_sc_hd__buf_16
set max_span    1100.0
set tap_offset  8.0

# The top's own flops must meet the partitions' flops, which sit a tap
# plus the partition's own insertion (1.6 to 2.5 ns) after the centre. The
# top's gated tree already adds as much below its root, so no delay stage
# is needed with the present abstract. Each stage adds about 0.95 ns at
# ss_100C_1v60.
set top_delay_stages [expr {[info exists ::env(HTREE_TOP_DELAY_STAGES)] ? $::env(HTREE_TOP_DELAY_STAGES) : 0}]

# The top's ungated flops sit four buffer levels below the top root, and
# the gated ones and the partitions' flops a gate and more below it. Of the
# ungated ones, the port registers arrived 1.89 ns before the mean of the
# port registers at ss_100C_1v60 (u_bx_counter/bc0_sample, run top_13),
# against 0.5 ns, so they get a root of their own behind two delay stages.
set port_delay_stages [expr {[info exists ::env(HTREE_PORT_DELAY_STAGES)] ? $::env(HTREE_PORT_DELAY_STAGES) : 2}]

proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# One buffer at a point, driven by a net, returning its output net
proc add_buffer {name master_name x y input} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {[dbu $x] - [$master getWidth] / 2}] [expr {[dbu $y] - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    $inst setSourceType TIMING
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm X] connect $output
    return $output
}

# Buffers along a straight leg, one every max_span or less, the last at
# the far end and of its own master if given, returning its output net
proc buffer_leg {prefix master_name x1 y1 x2 y2 input {last_master ""}} {
    upvar 1 max_span max_span
    set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    set stages [expr {max(1, int(ceil($length / $max_span - 1e-6)))}]
    set net $input
    for {set i 1} {$i <= $stages} {incr i} {
        set x [expr {$x1 + ($x2 - $x1) * $i / double($stages)}]
        set y [expr {$y1 + ($y2 - $y1) * $i / double($stages)}]
        set master [expr {$i == $stages && $last_master ne "" ? $last_master : $master_name}]
        set net [add_buffer ${prefix}_$i $master $x $y $net]
    }
    return $net
}

# ------------------------------------------------------------------------------
#  Sinks
# ------------------------------------------------------------------------------

set clock_net [[$block findBTerm clk] getNet]

set taps {}
set top_sinks {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {u_station_(\d+)$} [$inst getName] -> index]} {
        dict set taps $index $iterm
    } else {
        lappend top_sinks $iterm
    }
}
if {[dict size $taps] != 4} {
    utl::error FLW 941 "clk reaches [dict size $taps] partition clock pins, not 4"
}

# Port registers of clk in the top: the flops that bc0 and scan_in reach
# through buffers, and those that drive the segment, ready and scan
# outputs through buffers. The resets, test controls and ring ports are left
# out, since in test mode the resets reach every flop.
proc is_buffer {inst} {
    return [regexp {__(buf|clkbuf|dlygate|dlymetal)\w*_\d+$} [[$inst getMaster] getName]]
}
proc reached_cells {net} {
    set cells {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            set cells [concat $cells [reached_cells [[$inst findITerm X] getNet]]]
        } else {
            lappend cells [$inst getName]
        }
    }
    return $cells
}
proc driving_cell {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            if {[is_buffer $inst]} {
                return [driving_cell [[$inst findITerm A] getNet]]
            }
            return [$inst getName]
        }
    }
    return ""
}

# Registers behind a net, through buffers and logic
proc reached_registers {net depth} {
    set cells {}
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
            lappend cells [$inst getName]
        } elseif {$depth > 0} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    set cells [concat $cells [reached_registers [$output getNet] [expr {$depth - 1}]]]
                }
            }
        }
    }
    return $cells
}

# bc0 also reaches win_close through the gate that drops a close at an
# early realignment, so its registers are found through logic
set port_flops {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        continue
    }
    if {$name eq "bc0"} {
        foreach cell [reached_registers $net 8] {
            dict set port_flops $cell 1
        }
    } elseif {[string match {scan_in\[*} $name]} {
        foreach cell [reached_cells $net] {
            dict set port_flops $cell 1
        }
    } elseif {[string match seg_* $name] || [string match hit*_ready $name]
            || [string match {scan_out\[*} $name]} {
        dict set port_flops [driving_cell $net] 1
    }
}
set port_sinks {}
set other_sinks {}
foreach iterm $top_sinks {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential] && [[$inst getMaster] findMTerm GCLK] eq "NULL"
            && [dict exists $port_flops [$inst getName]]} {
        lappend port_sinks $iterm
    } else {
        lappend other_sinks $iterm
    }
}

foreach iterm [concat [dict values $taps] $top_sinks] {
    $iterm disconnect
}

# Tap points beside each partition clock pin, on the strip side
set tap_point {}
set centre_x 0.0
set centre_y 0.0
foreach index {0 1 2 3} {
    set iterm [dict get $taps $index]
    lassign [$iterm getAvgXY] ok x y
    set x [um $x]
    set y [um $y]
    set side [expr {$x < [um [[$block getDieArea] xMax]] / 2 ? 1 : -1}]
    dict set tap_point $index [list [expr {$x + $side * $tap_offset}] $y]
    set centre_x [expr {$centre_x + $x / 4}]
    set centre_y [expr {$centre_y + $y / 4}]
}

# South corridor between the die edge and the lowest SRAM row
set lowest_sram 1e9
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sky130_sram_1kbyte_1rw1r_32x256_8"} {
        set lowest_sram [expr {min($lowest_sram, [um [[$inst getBBox] yMin]])}]
    }
}
set corridor_y [expr {$lowest_sram / 2}]
set strip_x [lindex [dict get $tap_point 0] 0]

# ------------------------------------------------------------------------------
#  Trunk
# ------------------------------------------------------------------------------

# The first leg crosses the south-west partition on met5 with no buffer,
# since the partition leaves no row for one
set net [add_buffer htree_trunk_0 $tree_cell $strip_x $corridor_y $clock_net]
set net [buffer_leg htree_trunk_south $tree_cell $strip_x $corridor_y $centre_x $corridor_y $net]
set centre_net [buffer_leg htree_trunk_spine $tree_cell $centre_x $corridor_y $centre_x $centre_y $net]

# ------------------------------------------------------------------------------
#  H
# ------------------------------------------------------------------------------

foreach {side pair} {west {0 1} east {3 2}} {
    set node_x [lindex [dict get $tap_point [lindex $pair 0]] 0]
    set node_net [buffer_leg htree_${side} $tree_cell $centre_x $centre_y $node_x $centre_y $centre_net]
    foreach index $pair {
        lassign [dict get $tap_point $index] tap_x tap_y
        set tap_net [buffer_leg htree_arm$index $tree_cell $node_x $centre_y $tap_x $tap_y \
            $node_net $tap_cell]
        [dict get $taps $index] connect $tap_net
    }
}

# ------------------------------------------------------------------------------
#  Fifth branch
# ------------------------------------------------------------------------------

# The branch root is a plain buf_16, because the tree builder skips a net
# that a clock buffer already drives (CTS-0105) and would leave its loads
# bare.
set net $centre_net
for {set i 1} {$i <= $top_delay_stages} {incr i} {
    set net [add_buffer htree_delay_$i $delay_cell $centre_x [expr {$centre_y - 6 * $i}] $net]
}
set top_root [add_buffer htree_top_root $root_cell $centre_x [expr {$centre_y + 6}] $net]
foreach iterm $other_sinks {
    $iterm connect $top_root
}

# The ungated port registers' root, behind its delay stages
set net $centre_net
for {set i 1} {$i <= $port_delay_stages} {incr i} {
    set net [add_buffer htree_port_delay_$i $delay_cell [expr {$centre_x + 6 * $i}] [expr {$centre_y + 12}] $net]
}
set port_root [add_buffer htree_port_root $root_cell [expr {$centre_x + 6 * ($port_delay_stages + 1)}] \
    [expr {$centre_y + 12}] $net]
foreach iterm $port_sinks {
    $iterm connect $port_root
}
set root_names [list [$top_root getName] [$port_root getName]]

# The H stays as built, and the tree builder works below the top root only
set htree_insts {}
set htree_nets {}
foreach inst [$block getInsts] {
    if {[string match htree_* [$inst getName]]} {
        lappend htree_insts [$inst getName]
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [lsearch -exact $root_names [[$iterm getNet] getName]] < 0} {
                lappend htree_nets [[$iterm getNet] getName]
            }
        }
    }
}
# Supplies first, because global_connect passes over dont_touch cells
global_connect
set_dont_touch [get_cells $htree_insts]
set_dont_touch [get_nets $htree_nets]

# ring_clk gets a buffer beside its pin, inside the core. The tree
# builder put its root at the centre of the die, and the pin drove the
# 2 mm wire to it with a slew of 1.538 ns at ss_100C_1v60 (run top_19,
# against 1 ns). The buffer is a plain buf_16, as the fifth branch's root,
# since the tree builder skips a net that a clock buffer drives.
set ring_bterm [$block findBTerm ring_clk]
set ring_port_net [$ring_bterm getNet]
set ring_box [$ring_bterm getBBox]
set core [$block getCoreArea]
set ring_x [um [expr {([$ring_box xMin] + [$ring_box xMax]) / 2}]]
set ring_y [um [expr {([$ring_box yMin] + [$ring_box yMax]) / 2}]]
set ring_x [expr {min(max($ring_x, [um [$core xMin]] + 10.0), [um [$core xMax]] - 10.0)}]
set ring_y [expr {min(max($ring_y, [um [$core yMin]] + 10.0), [um [$core yMax]] - 10.0)}]
set ring_loads {}
foreach iterm [$ring_port_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend ring_loads $iterm
    }
}
foreach iterm $ring_loads {
    $iterm disconnect
}
# The tree builder moves the driver of each root net it is given to the
# centre of that tree's sinks, dont_touch or not: a single pin buffer stood
# at x = 1,976 um after it, and the pin drove the 2 mm wire to it (runs
# top_27, top_29 and top_30). So the pin buffer drives a second buffer,
# whose output is the root that the tree builder gets and whose place it
# chooses, and the pin buffer stays beside the pin.
set ring_pin_net [add_buffer ring_clk_pin_buffer $root_cell $ring_x $ring_y $ring_port_net]
set ring_net [add_buffer ring_clk_root_buffer $root_cell $ring_x $ring_y $ring_pin_net]
foreach iterm $ring_loads {
    $iterm connect $ring_net
}
global_connect
set_dont_touch [get_cells ring_clk_pin_buffer]

# Nets behind clock gates and muxes get a tree only when listed
set tree_roots [list [$top_root getName] [$port_root getName] [$ring_net getName]]
set pending [list $top_root $port_root $ring_net]
while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || ([$master isSequential] && [$master findMTerm GCLK] eq "NULL")} {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"
                    && [lsearch -exact $tree_roots [[$output getNet] getName]] < 0} {
                lappend tree_roots [[$output getNet] getName]
                lappend pending [$output getNet]
            }
        }
    }
}

# The tree keeps clear of the macros and gets no double-width rule. With
# that rule, each root wire that crossed an SRAM column counted as 200
# tracks of overflow in global routing.
# A buffer distance of 250 um (-distance_between_buffers), against the
# 900 fF that the first level below the top's root drove over the column
# in run top_27, left the clock sinks' slew about as it was (0.553 against
# 0.608 ns at worst, 61 pins over 0.25 ns at ss_100C_1v60 in both, on
# placement parasitics; run top_29), so it is left out.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -obstruction_aware \
    -apply_ndr none -clk_nets [join $tree_roots " "]]
utl::info FLW 943 "H-tree: [llength $port_sinks] ungated port registers behind $port_delay_stages delay stages:\
    [lmap iterm $port_sinks {[$iterm getInst] getName}]"
utl::info FLW 942 "H-tree: [llength $htree_insts] buffers, [llength $top_sinks] top sinks,\
    [llength $tree_roots] nets left to the tree builder"
