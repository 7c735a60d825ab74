# ------------------------------------------------------------------------------
#  top.mk  Stage targets for the spc_top flow
# ------------------------------------------------------------------------------

TOP_REPO      := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
TOP_FLOW      := $(TOP_REPO)/flow/spc_top
TOP_BUILD     := $(TOP_REPO)/build/spc_top
TOP_RESULTS   := $(TOP_BUILD)/results
TOP_SIGNATURE := $(TOP_BUILD)/signatures
TOP_VIEWS     := $(TOP_BUILD)/views
TOP_CORES     := 6

TOP_RTL_FILES   ?= $(addprefix $(TOP_REPO)/,$(shell grep -Ev '^\s*(\#|//|$$)' $(TOP_REPO)/rtl/top.f 2>/dev/null))
TOP_SDC         ?= $(TOP_REPO)/constraints/spc_top.sdc
TOP_STATION_DIR ?= $(TOP_REPO)/build/spc_station/results

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT  ?= /opt/pdk

TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(TOP_FLOW)/config.mk \
	NUM_CORES=$(TOP_CORES) \
	TOP_VIEWS=$(TOP_VIEWS) \
	STATION_DIR=$(TOP_STATION_DIR) \
	VERILOG_FILES="$(TOP_RTL_FILES)" \
	SDC_FILE=$(TOP_SDC) \
	RESULTS_DIR=$(TOP_RESULTS) \
	LOG_DIR=$(TOP_BUILD)/logs \
	REPORTS_DIR=$(TOP_BUILD)/reports \
	OBJECTS_DIR=$(TOP_BUILD)/objects \
	$(TOP_ORFS_ARGS)

# Inputs of each stage, hashed by content
TOP_SRAM_VIEWS  = $(TOP_VIEWS)/sky130_sram_1kbyte_1rw1r_32x256_8.lef \
                  $(TOP_VIEWS)/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
TOP_STATION     = $(addprefix $(TOP_STATION_DIR)/spc_station,.lef _typ.lib _slow.lib _fast.lib)
TOP_SYNTH_IN    = $(TOP_FLOW)/config.mk $(TOP_COMMON) $(TOP_RTL_FILES) $(TOP_SDC) $(TOP_SRAM_VIEWS) $(TOP_STATION)
TOP_COMMON      = $(wildcard $(TOP_REPO)/flow/common/*.mk $(TOP_REPO)/flow/common/*.tcl)
TOP_FLOORPLAN_IN = $(TOP_RESULTS)/1_synth.odb $(TOP_FLOW)/config.mk $(TOP_COMMON) \
                  $(addprefix $(TOP_FLOW)/,outline.tcl floorplan.tcl tapcell.tcl pdn.tcl supply_pins.tcl)
TOP_PLACE_IN    = $(TOP_RESULTS)/2_floorplan.odb $(TOP_FLOW)/config.mk $(TOP_COMMON) \
                  $(addprefix $(TOP_FLOW)/,capture_flops.tcl pins.tcl release_flops.tcl)

# Rewrites a signature only when the hash of its inputs changed, so a
# stage restarts on new content and never on a bare time stamp
define top_signature
	@mkdir -p $(TOP_SIGNATURE)
	@cat $(1) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: top-views top-synth top-floorplan top-place top-check top-check-fails top-picture top-clean FORCE

# ------------------------------------------------------------------------------
#  SRAM views
# ------------------------------------------------------------------------------

top-views: $(TOP_SRAM_VIEWS)

$(TOP_SRAM_VIEWS) &: $(TOP_FLOW)/sram_views.tcl
	tclsh $(TOP_FLOW)/sram_views.tcl $(PDK_ROOT) $(TOP_VIEWS)

# ------------------------------------------------------------------------------
#  Synthesis
# ------------------------------------------------------------------------------

top-synth: $(TOP_RESULTS)/1_synth.odb

$(TOP_SIGNATURE)/synth: FORCE | $(TOP_SRAM_VIEWS)
	$(call top_signature,$(TOP_SYNTH_IN))

$(TOP_RESULTS)/1_synth.odb: $(TOP_SIGNATURE)/synth
	$(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth

# ------------------------------------------------------------------------------
#  Floorplan, macros, taps and power grid
# ------------------------------------------------------------------------------

top-floorplan: $(TOP_RESULTS)/2_floorplan.odb

$(TOP_SIGNATURE)/floorplan: FORCE | $(TOP_RESULTS)/1_synth.odb
	$(call top_signature,$(TOP_FLOORPLAN_IN))

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_SIGNATURE)/floorplan
	$(TOP_ORFS) do-floorplan

# ------------------------------------------------------------------------------
#  Placement
# ------------------------------------------------------------------------------

top-place: $(TOP_RESULTS)/3_place.odb

$(TOP_SIGNATURE)/place: FORCE | $(TOP_RESULTS)/2_floorplan.odb
	$(call top_signature,$(TOP_PLACE_IN))

$(TOP_RESULTS)/3_place.odb: $(TOP_SIGNATURE)/place
	$(TOP_ORFS) do-place

# ------------------------------------------------------------------------------
#  Checks and cleanup
# ------------------------------------------------------------------------------

TOP_CHECK_DB ?= $(TOP_RESULTS)/3_place.odb
TOP_CHECK     = openroad -no_init -no_splash -exit -threads $(TOP_CORES) \
	$(TOP_REPO)/scripts/check_floorplan_top.tcl

top-check: $(TOP_CHECK_DB)
	CHECK_DB=$< CHECK_CONFIG=$(TOP_FLOW)/config.mk $(TOP_CHECK)

# The check must fail on a database with known floorplan faults
top-check-fails: $(TOP_CHECK_DB)
	@mkdir -p $(TOP_BUILD)/check
	GOOD_DB=$< BAD_DB=$(TOP_BUILD)/check/bad.odb openroad -no_init -no_splash -exit \
		$(TOP_REPO)/tests/cases/floorplan_top_bad.tcl
	@if CHECK_DB=$(TOP_BUILD)/check/bad.odb $(TOP_CHECK); then \
		echo "top-check-fails: the floorplan check passed a bad database"; exit 1; \
	else \
		echo "top-check-fails: the floorplan check failed as expected"; \
	fi

# Placed layout picture
top-picture: $(TOP_RESULTS)/3_place.odb
	LAYOUT_DB=$< LAYOUT_PNG=$(TOP_BUILD)/spc_top_place.png openroad -no_init -no_splash -exit \
		$(TOP_REPO)/scripts/layout_png.tcl

top-clean:
	rm -rf $(TOP_BUILD)/results $(TOP_BUILD)/logs $(TOP_BUILD)/reports \
		$(TOP_BUILD)/objects $(TOP_SIGNATURE)

FORCE:
