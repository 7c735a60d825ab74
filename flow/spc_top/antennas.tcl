# ------------------------------------------------------------------------------
#  antennas.tcl  Diode repair of the top on the global route
# ------------------------------------------------------------------------------

# Run in a session of its own on the database of the global-route stage.
# Inside that stage, after the congestion iterations, the route of the
# first 13,487 diodes had not ended after ten minutes (trial of run
# top_14); on the saved database four rounds take two minutes.
#
# Diodes only, as in the partition: the detailed router refused a global
# route with layer jumpers (run top_13). The repair runs one iteration a
# call. With five in one call, the stock legalization between iterations
# failed on a capture flop in the full rows between the SRAMs (DPL-0036),
# since it does not take the reach of legalize_reach.tcl; after such a
# failure the cells are legalized here with that reach. The clock tree's
# nets are held against repair, and are released for the diodes alone.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source $::env(PRE_GLOBAL_ROUTE_TCL)

set held {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch] && ![$net isSpecial]} {
        lappend held $net
        $net setDoNotTouch 0
    }
}

# Four rounds took the top of run top_13 from 2,631 violations to 84;
# a fifth would add little.
for {set round 1} {$round <= 4} {incr round} {
    if {[catch {repair_antennas -iterations 1 -ratio_margin 30 -diode_only} message]} {
        utl::warn FLW 960 "diode repair round $round: $message; legalizing with the top's reach"
        global_route -start_incremental
        detailed_placement
        global_route -end_incremental
    }
    set violations [check_antennas]
    utl::info FLW 961 "diode repair round $round: $violations nets over the ratio"
    if {$violations == 0} {
        break
    }
}

foreach net $held {
    $net setDoNotTouch 1
}

check_placement -verbose
if {![grt::have_routes]} {
    utl::error FLW 962 "the global route was lost in the diode repair"
}
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
orfs_write_db $::env(RESULTS_DIR)/5_1_grt_diodes.odb
