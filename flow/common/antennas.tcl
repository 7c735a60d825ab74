# ==============================================================================
# antennas.tcl  diode repair after global routing
# ==============================================================================

# The stock repair leaves nets at the edge of the ratio, which detailed
# routing then pushes over. A margin of 30% keeps them clear.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
