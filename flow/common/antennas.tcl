# ==============================================================================
# antennas.tcl  diode repair after global routing
# ==============================================================================

# Clock nets that a level's global route took as signal nets are clock
# nets again from here on
if {[info exists ::clock_nets_as_signal]} {
  foreach net $::clock_nets_as_signal { $net setSigType CLOCK }
}

# The stock repair leaves nets at the edge of the ratio, which detailed
# routing then pushes over. A margin of 30% keeps them clear.
# Diodes only, no layer jumpers: in run station_09 the repair put about 300
# nets on jumpers in the global route, and after detailed routing 238 of
# the 287 nets over the ratio that were looked up had no diode.
# GRT_ANTENNA_ITERATIONS = 0 leaves the repair to the detailed route and
# the ECO stage, and only reports.
set antenna_iterations [expr {[info exists ::env(GRT_ANTENNA_ITERATIONS)] && $::env(GRT_ANTENNA_ITERATIONS) ne "" ? $::env(GRT_ANTENNA_ITERATIONS) : 5}]
# The repair connects its diodes to the nets it mends, which a dont_touch
# net refuses (ODB-0373 on the top's H-tree legs, run top_29), so such nets
# are released for the repair and held again after it.
if {$antenna_iterations > 0} {
  set held_nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend held_nets $net
    }
  }
  repair_antennas -iterations $antenna_iterations -ratio_margin 30 -diode_only
  foreach net $held_nets {
    $net setDoNotTouch 1
  }
  check_placement -verbose
  global_connect
}
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
