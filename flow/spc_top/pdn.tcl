# ------------------------------------------------------------------------------
#  pdn.tcl  Top power grid joined to partitions and SRAMs
# ------------------------------------------------------------------------------

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPWR$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPB$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^vccd1$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VGND$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VNB$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
#  Core grid
# ------------------------------------------------------------------------------

# met5 straps cross the whole die and end on its edges, where the chip's
# core ring feeds them. They are 3.2 um wide on a 61.2 um pitch, so each
# pitch of 18 met5 tracks keeps 12 for the broadcast over the SRAM rows.
set strap_width   3.2
set strap_pitch   61.2
set strap_spacing [expr {$strap_pitch / 2 - $strap_width}]

# A strap that ends on a macro edge gets no via to the met4 beside it, so
# the straps sit on the met5 track that keeps farthest from every edge
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core_y [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]
set edges {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend edges [expr {[[$inst getBBox] yMin] / double($dbu)}] \
            [expr {[[$inst getBBox] yMax] / double($dbu)}]
    }
}
set best_offset 0
set best_clearance -1
for {set track 0} {$track < 9} {incr track} {
    set offset [expr {1.7 + 3.4 * $track - $core_y}]
    while {$offset < 0} {
        set offset [expr {$offset + $strap_pitch / 2}]
    }
    set clearance 1e9
    for {set y [expr {$core_y + $offset}]} {$y < $die_height} {set y [expr {$y + $strap_pitch / 2}]} {
        foreach edge $edges {
            set clearance [expr {min($clearance, abs($y - $edge))}]
        }
    }
    if {$clearance > $best_clearance} {
        set best_clearance $clearance
        set best_offset $offset
    }
}
utl::info FLW 921 [format "met5 straps at offset %.2f um, %.2f um from the nearest macro edge" \
    $best_offset $best_clearance]

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core -layer met5 -width $strap_width -pitch $strap_pitch \
    -offset $best_offset -spacing $strap_spacing -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# ------------------------------------------------------------------------------
#  Macro grids
# ------------------------------------------------------------------------------

# Partition supply pins are on met4 and SRAM rings on met3 and met4, and
# the met5 straps above join both with vias only
define_pdn_grid -name station -macro -cells spc_station -voltage_domains CORE \
    -halo {0 0 0 0} -grid_over_boundary
add_pdn_connect -grid station -layers {met4 met5}

define_pdn_grid -name sram -macro -cells sky130_sram_1kbyte_1rw1r_32x256_8 \
    -voltage_domains CORE -halo {2 2 2 2} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}
