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
if {$antenna_iterations > 0} {
  repair_antennas -iterations $antenna_iterations -ratio_margin 30 -diode_only
  check_placement -verbose
  global_connect
}
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
