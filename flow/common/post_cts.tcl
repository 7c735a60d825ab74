# ==============================================================================
# post_cts.tcl  timing repair against the built tree
# ==============================================================================
# Port budgets count from the mean arrival of the built tree, so the SDC is
# read again before the repair. The flow has unset SDC_FILE by now.

set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_FILE)
estimate_parasitics -placement

# The tree builder gives a gated clock of a few spread registers one or two
# leaf buffers, whose wires then run up to a millimetre: 2,489 clock pins
# of the placed partition of run station_16 slewed over 150 ps at
# tt_025C_1v80, each behind such a leaf. Where CLOCK_MAX_WIRE_LENGTH is
# set, clock wires longer than that get buffers (166 pins over at 300 um,
# 269 at 150 um, where the buffer chains themselves slew).
if {[info exists ::env(CLOCK_MAX_WIRE_LENGTH)] && $::env(CLOCK_MAX_WIRE_LENGTH) ne ""} {
  repair_clock_nets -max_wire_length $::env(CLOCK_MAX_WIRE_LENGTH)
  estimate_parasitics -placement
}

repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
