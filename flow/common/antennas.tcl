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
repair_antennas -iterations 5 -ratio_margin 30 -diode_only
check_placement -verbose
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
