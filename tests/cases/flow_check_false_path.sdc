# ------------------------------------------------------------------------------
# Case for the flow check's constrained test (make station-ci): the
# partition's own constraints, with every path from the hit inputs false.
# The registers that only those inputs reach are then unconstrained, and
# they are reached from other ports than test_mode and scan_en, so the
# check must fail on them in mode flow.
# ------------------------------------------------------------------------------
source $::env(FLOW_CHECK_BASE_SDC)
set_false_path -from [get_ports {hit_valid hit_data[*]}]
