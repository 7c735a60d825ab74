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
# The outline gives 50% utilization to the first synthesized netlist with its
# scan flops, in the shape that keeps the die 1.2 times wider than tall
# (make station-outline).

export DIE_AREA          = 0 0 983.48 1349.12
export CORE_AREA         = 4.60 5.44 978.88 1343.68
export FOOTPRINT_TCL     = $(STATION_FLOW)/pins.tcl
export PDN_TCL           = $(STATION_FLOW)/pdn.tcl
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export PLACE_DENSITY = 0.60
export BUFFER_PORTS_ARGS = -buffer_cell sky130_fd_sc_hd__buf_4
