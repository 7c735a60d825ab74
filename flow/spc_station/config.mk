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

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# The outline gives 25% utilization to the synthesized netlist with its scan
# flops, in the shape that keeps the die 1.2 times wider than tall
# (make station-outline). At 35% and 30% the global route kept overflowing,
# and at 25% it ends with none (run station_05).

export DIE_AREA          = 0 0 1489.48 1770.72
export CORE_AREA         = 4.60 5.44 1484.88 1765.28
export FOOTPRINT_TCL     = $(STATION_FLOW)/pins.tcl
export PDN_TCL           = $(STATION_FLOW)/pdn.tcl
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export PLACE_DENSITY = 0.35
export BUFFER_PORTS_ARGS = -buffer_cell sky130_fd_sc_hd__buf_4

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# The stock tree from the clk pin, with timing repair in post_cts.tcl

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------
# Diodes are placed once, with a margin, by the hook. The flow's own pass
# after detailed routing mends what rerouting breaks. A route that keeps
# some overflow goes on to detailed routing, whose markers then show where.

export MAX_REPAIR_ANTENNAS_ITER_GRT =
export GLOBAL_ROUTE_ARGS            = -congestion_iterations 30 -verbose -allow_congestion
export POST_GLOBAL_ROUTE_TCL        = $(FLOW_COMMON)/antennas.tcl
export MAX_REPAIR_ANTENNAS_ITER_DRT = 2

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------
# The first pass at 25% left 109,865 markers after the first iteration,
# 77,194 after the second and 72,009 after the third, at ten minutes each
# (run station_06). The route stops after three iterations, and the markers
# are left for sign-off to report. Diode repair after it would start the
# iterations again, so the diodes placed after global routing stand alone.

export DETAILED_ROUTE_END_ITERATION = 3
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# ------------------------------------------------------------------------------
# Finishing
# ------------------------------------------------------------------------------

# Metal fill stays out: the stock flow streams it to the wrong GDS layers,
# and sign-off's DRC does not read it.
export USE_FILL            = 0
export SKIP_REPORT_METRICS = 1
