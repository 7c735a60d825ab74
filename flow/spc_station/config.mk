# ==============================================================================
# config.mk  ORFS settings of the spc_station partition
# ==============================================================================

STATION_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

include $(STATION_FLOW)/../common/common.mk

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

STATION_LIST = $(SPC_ROOT)/rtl/station.f

export DESIGN_NAME      = spc_station
export DESIGN_NICKNAME  = spc_station
export VERILOG_FILES   := $(addprefix $(SPC_ROOT)/,$(shell grep -v -e '^[[:space:]]*$$' -e '^[[:space:]]*//' -e '^[[:space:]]*\#' $(STATION_LIST) 2>/dev/null))
export SDC_FILE         = $(SPC_ROOT)/constraints/spc_station.sdc

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

export SYNTH_MINIMUM_KEEP_SIZE = 400
export ABC_CLOCK_PERIOD_IN_PS  = 12475

# a222oi_1 is left out. Its seven pins give the router few met1 access
# points, and after ten iterations 1,095 of the 1,399 markers of run
# station_14 lay on such cells where the hit buffer meets the builder.
# The platform's list is appended after this one.
export DONT_USE_CELLS = sky130_fd_sc_hd__a222oi_1

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# The outline gives 30% utilization to the synthesized netlist with its scan
# flops, in the shape that keeps the die 1.2 times wider than tall, for the
# built column and channel (make station-outline). The specification's 50%
# does not route: the global route at that outline overflowed by 69,349
# with the slots keeping their best pair (run station_21), and the
# changes of the candidate search did not lower the demand enough (runs
# station_20 and station_22). At 30% that netlist routes globally with no
# overflow at 60% usage (trial r30), where the netlist before that change
# overflowed by 2,066 (trial u30).

export DIE_AREA          = 0 0 1251.20 1626.56
export CORE_AREA         = 4.60 5.44 1246.60 1621.12
export FOOTPRINT_TCL     = $(STATION_FLOW)/pins.tcl
export PDN_TCL           = $(STATION_FLOW)/pdn.tcl
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Wire parasitics of every estimate from timing-driven global placement on,
# per corner, calibrated to sign-off's extraction (layer_rc.tcl gives the
# figures). With the platform's values the repair after global routing read
# -0.053 ns where sign-off read -0.865 ns (run station_16). After the
# calibration the extracted capacitance of nets above 20 fF still lies up
# to 1.12 times the estimate (90th percentile), so the repairs of slew and
# load keep a margin of 10%.
export LAYER_PARASITICS_FILE = $(FLOW_COMMON)/layer_rc.tcl
export CAP_MARGIN  = 10
export SLEW_MARGIN = 10

export PLACE_DENSITY = 0.35

# The candidate builder's crossbar enters global placement as drive-2 twins
# of its four-input cells and leaves it with its own (builder_inflate.tcl),
# so that the placer spreads it: with the crossbar so widened the global
# route had no overflow, against 818 with the padding alone and 773 with
# neither (runs station_28, station_27 and station_25).
export PRE_GLOBAL_PLACE_TCL  = $(STATION_FLOW)/pre_global_place.tcl
export POST_GLOBAL_PLACE_TCL = $(STATION_FLOW)/post_global_place.tcl
export BUFFER_PORTS_ARGS = -buffer_cell sky130_fd_sc_hd__buf_4

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# The stock tree from the clk pin, with timing repair in post_cts.tcl. Clock
# nets get no wider rule: global routing dropped the rule from one gated
# clock root at a time, each after 30 more iterations, and had not finished
# after 40 minutes (run station_08).

#
# Leaf nets whose registers slew over 0.12 ns at the slow corner on
# placement parasitics are split in two by post_cts.tcl
# (split_clock_leaves.tcl). On the placed partition of run station_23 the
# clock pins over 110 ps at tt_025C_1v80 fell from several hundred (85 over
# 150 ps) to 31, for 739 more leaf buffers and no change in mean arrival
# (4.20 against 4.11 ns at ss). The wire-length repair (CLOCK_MAX_WIRE_LENGTH
# = 300, weaker buf_6 to buf_12 on chained leaf wires) is left out, since
# chained leaves cannot be split: with it, 136 pins stayed over 110 ps.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none
export CLOCK_LEAF_SLEW = 0.12

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------
# Diodes are placed once, with a margin, by the hook. A route that keeps
# some overflow goes on to detailed routing, whose markers then show where.

export PRE_GLOBAL_ROUTE_TCL         = $(STATION_FLOW)/pre_global_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export GLOBAL_ROUTE_ARGS            = -congestion_iterations 30 -verbose -allow_congestion
export POST_GLOBAL_ROUTE_TCL        = $(FLOW_COMMON)/antennas.tcl

# No diode repair after the global route: in run station_24 the first of
# its rounds put 5,886 diodes in and the incremental route that follows
# had not ended after 60 minutes over the global route's 868 overflow
# (run station_23, with none, took 103 s for five rounds). The detailed
# route's repair and the ECO stage's three rounds take the antennas, and
# the nets are no longer loaded by diodes before the timing repair.
export GRT_ANTENNA_ITERATIONS = 0

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------
# Eight iterations took the markers from 90,786 to 1,327 and were still
# falling by a third each (run station_08), so the route gets 25. Run
# station_16 ended with no marker after 14 iterations (53 minutes).
# The diode repair after global routing cannot see in which layer a gate's
# wire first meets its driver: it counts the driver's diffusion, which
# allows a met3 side-area ratio of 2,778, where the detailed route often
# joins them only above met3, and the limit is 400 (net21521 read 2,091
# there). 282 nets broke the rule in run station_16, so the flow repairs
# once more after the detailed route and routes again. The route after
# that repair starts again from most of the first route's markers (73,172
# in run station_09). With the crossbar widened in global placement the
# first route ends with one marker after 24 iterations, but the repair's
# 2,581 diodes on 1,444 nets made the second route start again from
# 133,350 markers, which did not end within a session (run station_28), so
# the repair after the detailed route is left out and antennas stay open.

export DETAILED_ROUTE_END_ITERATION = 24
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export MAX_REPAIR_ANTENNAS_ITER_DRT = 1
# The repair places its diodes in the routing session: tie cells keep
# their padding there too.
export PRE_DETAIL_ROUTE_TCL = $(FLOW_COMMON)/placement_padding.tcl

# ------------------------------------------------------------------------------
# Finishing
# ------------------------------------------------------------------------------

# Metal fill stays out: the stock flow streams it to the wrong GDS layers,
# and sign-off's DRC does not read it.
export USE_FILL            = 0
export SKIP_REPORT_METRICS = 1
