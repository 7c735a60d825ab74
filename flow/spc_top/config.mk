# ------------------------------------------------------------------------------
#  config.mk  ORFS settings of the spc_top level
# ------------------------------------------------------------------------------

TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

include $(TOP_FLOW_DIR)/../common/common.mk

TOP_VIEWS   ?= $(SPC_ROOT)/build/spc_top/views
STATION_DIR ?= $(SPC_ROOT)/build/spc_station/results

# ------------------------------------------------------------------------------
#  Design
# ------------------------------------------------------------------------------

# The partition enters synthesis as its Liberty view alone
export DESIGN_NAME      = spc_top
export DESIGN_NICKNAME  = spc_top
export VERILOG_FILES   ?= $(filter-out %/spc_station.sv,$(addprefix $(SPC_ROOT)/,$(shell grep -Ev '^\s*(#|//|$$)' $(SPC_ROOT)/rtl/top.f)))
export SDC_FILE        ?= $(SPC_ROOT)/constraints/spc_top.sdc
export CONSTRAINTS_FILE = $(SDC_FILE)
export SYNTH_BLACKBOXES = spc_station

# ------------------------------------------------------------------------------
#  Macros
# ------------------------------------------------------------------------------

SRAM_NAME = sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_LIB  = $(TOP_VIEWS)/$(SRAM_NAME)_TT_1p8V_25C.lib

# Both LEFs are the top's copies without met4 obstructions, which
# floorplan.tcl draws in the block instead (met4_views.tcl)
export ADDITIONAL_LEFS      = $(TOP_VIEWS)/$(SRAM_NAME).lef $(TOP_VIEWS)/spc_station.lef
export MACRO_MET4_FILES     = $(TOP_VIEWS)/sram_met4.tcl $(TOP_VIEWS)/station_met4.tcl
export ADDITIONAL_LIBS      = $(SRAM_LIB) $(STATION_DIR)/spc_station_slow.lib
export ADDITIONAL_SLOW_LIBS = $(SRAM_LIB) $(STATION_DIR)/spc_station_slow.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_LIB) $(STATION_DIR)/spc_station_fast.lib
STATION_GDS ?= $(SPC_ROOT)/build/spc_station/results/6_final.gds

export ADDITIONAL_GDS       = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM_NAME).gds $(STATION_GDS)

# ------------------------------------------------------------------------------
#  Floorplan
# ------------------------------------------------------------------------------

# Die from the partition abstract, core inset by one row and three sites so
# that no rail or tap reaches past the die edge
export DIE_AREA           := $(shell tclsh $(TOP_FLOW_DIR)/outline.tcl $(STATION_DIR)/spc_station.lef)
export CORE_AREA          := $(shell tclsh $(TOP_FLOW_DIR)/outline.tcl $(STATION_DIR)/spc_station.lef 1.38 2.72)
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
export TAPCELL_TCL         = $(TOP_FLOW_DIR)/tapcell.tcl
export PDN_TCL             = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL        = $(TOP_FLOW_DIR)/supply_pins.tcl

# The reset synchronizer drives about 2,000 flops unbuffered until
# repair_design, and the floorplan's sizing pass never ends on that path.
# Synthesis buffers are removed there instead.
export REMOVE_ABC_BUFFERS  = 1

# ------------------------------------------------------------------------------
#  Placement
# ------------------------------------------------------------------------------

export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW_DIR)/capture_flops.tcl
export PRE_IO_PLACEMENT_TCL         = $(TOP_FLOW_DIR)/pins.tcl
export POST_GLOBAL_PLACE_TCL        = $(TOP_FLOW_DIR)/release_flops.tcl
# At 0.55 the strips and the spine filled to 50% to 70% beside SRAM rows 2
# and 3, and their wires spilled over the SRAMs, while the strips' ends
# stayed empty
export PLACE_DENSITY                = 0.30

# Wire parasitics calibrated to sign-off's extraction, as in the partition,
# with the top's own ratios (layer_rc.tcl). The first calibrated trial read
# -2.267 ns on the reset paths from rst_n (trial top_18), which the flow's
# own mode then bounded at the functional period through the test bypass,
# where sign-off's shift mode gives them the shift period.
export LAYER_PARASITICS_FILE = $(FLOW_COMMON)/layer_rc.tcl
export LAYER_RC_SCALE        = slow 1.18 typ 1.08 fast 0.96

# The ranker gathers in C23 at up to 58% of a 50 um tile, and its met1
# shorts and spacing made most of the detailed route's markers (run
# top_11). Two sites of padding on each side spread it in global placement,
# which halved the markers after four iterations (trial w4).
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 2

# The macros leave the top mostly long nets over blocked layers. The
# placer's congestion model read three quarters of the tiles as overflowed
# and its inflation loop diverged (GPL-0305), so congestion is judged at
# global route instead.
export GPL_ROUTABILITY_DRIVEN = 0

# Port and repair buffers can land over a partition, up to about 900 um
# from the nearest row, so legalization may move a cell that far
export DETAIL_PLACEMENT_ARGS = -max_displacement {1100 400}

# ------------------------------------------------------------------------------
#  Clock tree
# ------------------------------------------------------------------------------

# The main clock's H-tree is built by script. The tree builder works only
# below its fifth branch and on ring_clk, with CTS_ARGS set by the script.
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/pre_cts.tcl

# Useful skew for the ranker's select registers ahead of the common repair
export POST_CTS_TCL = $(TOP_FLOW_DIR)/post_cts.tcl

# Leaf nets slewing over 0.12 ns at the slow corner on placement
# parasitics are split in two, as in the partition: run top_19 read 355 of
# 2,542 clock pins over 150 ps at tt_025C_1v80, up to 517 ps.
export CLOCK_LEAF_SLEW = 0.12

# Hold after routing read up to 0.095 ns short at tt_025C_1v80 where the
# repair's fast corner had passed, and setup 0.66 ns worse than at global
# route (run top_12), so the repairs keep these margins
export HOLD_SLACK_MARGIN  = 0.15
export SETUP_SLACK_MARGIN = 0.3

# ------------------------------------------------------------------------------
#  Routing
# ------------------------------------------------------------------------------

export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met5

# ------------------------------------------------------------------------------
#  Global route
# ------------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL         = $(TOP_FLOW_DIR)/pre_global_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT =

# Over the partitions only met5 is free, and it runs east to west. The
# segment nets to the east pins leave the strip beside the south-east
# partition's pin group and share met5 with the supply straps, so the first
# pass leaves a few hundred overflows in met4 jogs over that partition
# (design review C2). The column itself routes without overflow. The route
# goes on with it, so that detailed routing and sign-off show where it lands.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -verbose -allow_congestion
export POST_GLOBAL_ROUTE_TCL        = $(FLOW_COMMON)/antennas.tcl
export MAX_REPAIR_ANTENNAS_ITER_DRT = 2

# ------------------------------------------------------------------------------
#  Detailed route
# ------------------------------------------------------------------------------

export DETAILED_ROUTE_END_ITERATION = 15

# ------------------------------------------------------------------------------
#  Finishing
# ------------------------------------------------------------------------------

export USE_FILL            = 1
export SKIP_REPORT_METRICS = 1
