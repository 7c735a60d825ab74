# ------------------------------------------------------------------------------
#  floorplan_top_bad.tcl  Placed top with two floorplan faults
# ------------------------------------------------------------------------------

# The north-west partition loses its mirror, so its pin group faces away
# from the channel, and one segment output moves to the north edge. The
# floorplan check must fail on both.

read_db $::env(GOOD_DB)
set block [ord::get_db_block]

set station [$block findInst u_station_1]
set x [[$station getBBox] xMin]
set y [[$station getBBox] yMin]
$station setPlacementStatus PLACED
$station setOrient R0
$station setLocation $x $y
$station setPlacementStatus FIRM

set die [$block getDieArea]
foreach bpin [[$block findBTerm {seg_data[0]}] getBPins] {
    odb::dbBPin_destroy $bpin
}
place_pin -pin_name {seg_data[0]} -layer met2 \
    -location [list [expr {[$die xMax] / 2000.0}] [expr {[$die yMax] / 1000.0}]] \
    -pin_size {0.28 1.0} -force_to_die_boundary

write_db $::env(BAD_DB)
