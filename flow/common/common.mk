# ==============================================================================
# common.mk  ORFS settings shared by both levels
# ==============================================================================

FLOW_COMMON := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
SPC_ROOT    := $(abspath $(FLOW_COMMON)/../..)

export PLATFORM    = sky130hd
export FLOW_COMMON
export SPC_ROOT

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------
# The flow repairs the slow and the fast corner together. Synthesis reads the
# slow Liberty too. LIB_FILES is an override because the platform's config.mk,
# read after this file, would set it back to the typical corner.

CELL_LIBERTY_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(CELL_LIBERTY_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(CELL_LIBERTY_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_FAST_LIBS)

override export LIB_FILES = $(SLOW_LIB_FILES)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_CANONICALIZE_TCL  = $(FLOW_COMMON)/keep_wrappers.tcl
export KEEP_WRAPPERS           = spc_sync spc_reset_sync
export ABC_AREA                = 1
export ADDER_MAP_FILE         :=
export SYNTH_ARGS              = -noabc

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

export POST_FLOORPLAN_TCL = $(FLOW_COMMON)/scan_swap.tcl

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_COMMON)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL         = $(FLOW_COMMON)/connect_supplies.tcl
export PRE_DETAIL_PLACE_TCL          = $(FLOW_COMMON)/placement_padding.tcl
export POST_DETAIL_PLACE_TCL         = $(FLOW_COMMON)/connect_supplies.tcl

# The stock placement repairs slew and load only. Setup repair after detailed
# placement sizes the paths that global placement left short.
export PRE_REPAIR_TIMING_POST_PLACE_TCL  = $(FLOW_COMMON)/placement_padding.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_COMMON)/connect_supplies.tcl

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# Port budgets follow the built tree, so timing repair after CTS runs in
# post_cts.tcl once the SDC has been read again.

export PRE_CTS_TCL            = $(FLOW_COMMON)/placement_padding.tcl
export CONSTRAINTS_FILE       = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_COMMON)/post_cts.tcl
export HOLD_SLACK_MARGIN      = 0.03

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL = $(FLOW_COMMON)/global_route.tcl

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------
# The typical corner is loaded only to write a partition's typical view.

export TYP_LIB_FILES = $(CELL_LIBERTY_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib $(ADDITIONAL_TYP_LIBS)
