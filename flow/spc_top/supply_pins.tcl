# ------------------------------------------------------------------------------
#  supply_pins.tcl  Supply pins at the ends of the met5 straps
# ------------------------------------------------------------------------------

# The chip's core ring meets the straps on the west and east die edges, so
# only the strap ends become pins. That keeps the drop along each strap in
# the IR analysis.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set pin_length [expr {round(5.0 * $dbu)}]

foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
    }
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    $bterm setSpecial

    set ends 0
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "met5"} {
                continue
            }
            if {[$wire xMin] != [$die xMin] || [$wire xMax] != [$die xMax]} {
                continue
            }
            foreach x1 [list [$die xMin] [expr {[$die xMax] - $pin_length}]] {
                set bpin [odb::dbBPin_create $bterm]
                odb::dbBox_create $bpin [$wire getTechLayer] $x1 [$wire yMin] \
                    [expr {$x1 + $pin_length}] [$wire yMax]
                $bpin setPlacementStatus FIRM
                incr ends
            }
        }
    }
    if {$ends == 0} {
        utl::error FLW 922 "no met5 strap of $net_name reaches both die edges"
    }
    utl::info FLW 923 "$net_name fed at $ends strap ends"
}
