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

# The partition enters synthesis as its Liberty view only. With its RTL
# read too, yosys-slang gives the blackbox a parameter for each genvar and
# the hierarchy check stops.
TOP_RTL_FILES   ?= $(filter-out %/spc_station.sv,$(addprefix $(TOP_REPO)/,$(shell grep -Ev '^\s*(\#|//|$$)' $(TOP_REPO)/rtl/top.f 2>/dev/null)))
TOP_SDC         ?= $(TOP_REPO)/constraints/spc_top.sdc
TOP_STATION_RUN := $(TOP_REPO)/build/spc_station/results
TOP_ABSTRACT    := $(TOP_BUILD)/station_abstract

# The partition's views from its routed database once its flow has written
# them, else the abstract of its placed database (make top-station-abstract)
TOP_STATION_VIEWS := $(TOP_REPO)/build/spc_station/views
TOP_STATION_DIR ?= $(if $(wildcard $(TOP_STATION_VIEWS)/spc_station.lef),$(TOP_STATION_VIEWS),$(TOP_ABSTRACT))
TOP_STATION_GDS ?= $(TOP_STATION_RUN)/6_final.gds

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT  ?= /opt/pdk

include $(TOP_REPO)/flow/common/mapping.mk

TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(TOP_FLOW)/config.mk \
	NUM_CORES=$(TOP_CORES) \
	TOP_VIEWS=$(TOP_VIEWS) \
	STATION_DIR=$(TOP_STATION_DIR) \
	STATION_GDS=$(TOP_STATION_GDS) \
	VERILOG_FILES="$(TOP_RTL_FILES)" \
	SDC_FILE=$(TOP_SDC) \
	RESULTS_DIR=$(TOP_RESULTS) \
	LOG_DIR=$(TOP_BUILD)/logs \
	REPORTS_DIR=$(TOP_BUILD)/reports \
	OBJECTS_DIR=$(TOP_BUILD)/objects

# Inputs of each stage, hashed by content
TOP_SRAM_VIEWS  = $(TOP_VIEWS)/sky130_sram_1kbyte_1rw1r_32x256_8.lef \
                  $(TOP_VIEWS)/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib \
                  $(TOP_VIEWS)/sram_met4.tcl
TOP_STATION     = $(addprefix $(TOP_STATION_DIR)/spc_station,.lef _typ.lib _slow.lib _fast.lib)
TOP_STATION_LEF = $(TOP_VIEWS)/spc_station.lef $(TOP_VIEWS)/station_met4.tcl
TOP_COMMON      = $(TOP_REPO)/flow/common
TOP_VIEW_FILES  = $(TOP_SRAM_VIEWS) $(TOP_STATION) $(TOP_STATION_LEF)
TOP_SYNTH_IN    = $(TOP_FLOW)/config.mk $(TOP_COMMON)/common.mk $(TOP_COMMON)/keep_wrappers.tcl $(MAPPING_SCRIPT) \
                  $(TOP_RTL_FILES) $(TOP_SDC) $(TOP_VIEW_FILES)
TOP_FLOORPLAN_IN = $(TOP_RESULTS)/1_synth.odb $(TOP_FLOW)/config.mk $(TOP_COMMON)/common.mk \
                  $(TOP_COMMON)/scan_swap.tcl $(TOP_VIEW_FILES) \
                  $(addprefix $(TOP_FLOW)/,outline.tcl floorplan.tcl tapcell.tcl pdn.tcl supply_pins.tcl)
TOP_PLACE_IN    = $(TOP_RESULTS)/2_floorplan.odb $(TOP_FLOW)/config.mk $(TOP_COMMON)/common.mk \
                  $(addprefix $(TOP_COMMON)/,scan_stitch.tcl scan_queries.tcl connect_supplies.tcl \
                  placement_padding.tcl layer_rc.tcl) $(TOP_VIEW_FILES) \
                  $(addprefix $(TOP_FLOW)/,capture_flops.tcl capture_copies.tcl sram_buffers.tcl pins.tcl release_flops.tcl)
TOP_CTS_IN      = $(TOP_RESULTS)/3_place.odb $(TOP_FLOW)/config.mk $(TOP_COMMON)/common.mk \
                  $(TOP_COMMON)/placement_padding.tcl $(TOP_COMMON)/post_cts.tcl $(TOP_VIEW_FILES) \
                  $(TOP_COMMON)/port_register_skew.tcl $(TOP_COMMON)/split_clock_leaves.tcl \
                  $(TOP_COMMON)/layer_rc.tcl \
                  $(TOP_SDC) $(TOP_FLOW)/htree.tcl $(TOP_FLOW)/pre_cts.tcl $(TOP_FLOW)/post_cts.tcl \
                  $(TOP_FLOW)/legalize_reach.tcl
TOP_GRT_IN      = $(TOP_RESULTS)/4_cts.odb $(TOP_FLOW)/config.mk $(TOP_COMMON)/common.mk \
                  $(TOP_COMMON)/global_route.tcl $(TOP_COMMON)/placement_padding.tcl $(TOP_VIEW_FILES) \
                  $(TOP_COMMON)/layer_rc.tcl \
                  $(TOP_COMMON)/antennas.tcl $(TOP_COMMON)/allow_congestion.tcl $(TOP_COMMON)/skip_diodes.tcl \
                  $(TOP_FLOW)/pre_global_route.tcl $(TOP_FLOW)/legalize_reach.tcl
TOP_ROUTE_IN    = $(TOP_RESULTS)/5_1_grt.odb $(TOP_FLOW)/config.mk $(TOP_COMMON)/common.mk
TOP_FINAL_IN    = $(TOP_RESULTS)/5_route.odb $(TOP_FLOW)/config.mk $(TOP_COMMON)/common.mk $(TOP_STATION_GDS)

# Rewrites a signature only when the hash of its inputs changed, so a
# stage restarts on new content and never on a bare time stamp
define top_signature
	@mkdir -p $(TOP_SIGNATURE)
	@cat $(1) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: top-views top-station-abstract top-outline top-synth top-floorplan top-place top-cts top-grt top-route top-final top-timing top-check top-check-fails top-picture top-route-picture top-clean FORCE

# ------------------------------------------------------------------------------
#  SRAM views
# ------------------------------------------------------------------------------

top-views: $(TOP_SRAM_VIEWS) $(TOP_STATION_LEF)

$(TOP_SRAM_VIEWS) &: $(TOP_FLOW)/sram_views.tcl $(TOP_FLOW)/met4_views.tcl
	tclsh $(TOP_FLOW)/sram_views.tcl $(PDK_ROOT) $(TOP_VIEWS)
	tclsh $(TOP_FLOW)/met4_views.tcl $(TOP_VIEWS)/sky130_sram_1kbyte_1rw1r_32x256_8.lef \
		$(TOP_VIEWS)/sky130_sram_1kbyte_1rw1r_32x256_8.lef $(TOP_VIEWS)/sram_met4.tcl

# ------------------------------------------------------------------------------
#  Partition view
# ------------------------------------------------------------------------------

# Written on every run from the partition view in use, with no rule on
# that view, because the abstract's own rule below would then rebuild it.
# The stage signatures hash the copy, so an unchanged view restarts no stage.
$(TOP_STATION_LEF) &: FORCE
	@mkdir -p $(TOP_VIEWS)
	tclsh $(TOP_FLOW)/met4_views.tcl $(TOP_STATION_DIR)/spc_station.lef \
		$(TOP_VIEWS)/spc_station.lef $(TOP_VIEWS)/station_met4.tcl

# ------------------------------------------------------------------------------
#  Partition abstract
# ------------------------------------------------------------------------------

# The abstract is taken after a clock tree of the partition's own, without
# timing repair. Taken from placement, its clock pin carried the whole
# unbuffered clock net (4.04 pF), and the top's tap buffer took 4.1 ns on it.
# Each corner is written in a session of its own, because with both loaded
# the fast view gets the slow clock-to-output and hides hold misses. The
# partition's SDC is read again without drivers, which write_timing_model
# would fold into every arc. write_abstract_lef leaves out SYMMETRY, which
# the mirrored copies need.
TOP_ABSTRACT_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(TOP_REPO)/flow/spc_station/config.mk \
	NUM_CORES=$(TOP_CORES) \
	RESULTS_DIR=$(TOP_ABSTRACT) LOG_DIR=$(TOP_ABSTRACT)/logs \
	REPORTS_DIR=$(TOP_ABSTRACT)/reports OBJECTS_DIR=$(TOP_ABSTRACT)/objects

top-station-abstract: $(TOP_ABSTRACT)/spc_station.lef

$(TOP_ABSTRACT)/spc_station.lef: $(TOP_STATION_RUN)/3_place.odb
	@mkdir -p $(TOP_ABSTRACT)
	cp $(TOP_STATION_RUN)/3_place.odb $(TOP_STATION_RUN)/3_place.sdc $(TOP_ABSTRACT)/
	$(TOP_ABSTRACT_ORFS) SKIP_CTS_REPAIR_TIMING=1 POST_CTS_TCL= do-4_1_cts do-4_cts
	cp $(TOP_REPO)/constraints/spc_station.sdc $(TOP_ABSTRACT)/4_cts.sdc
	$(TOP_ABSTRACT_ORFS) ABSTRACT_SOURCE=4_cts WRITE_TIMING_VIEWS=1 CORNERS=slow do-generate_abstract
	$(TOP_ABSTRACT_ORFS) ABSTRACT_SOURCE=4_cts WRITE_TIMING_VIEWS=1 CORNERS=fast do-generate_abstract
	$(TOP_ABSTRACT_ORFS) ABSTRACT_SOURCE=4_cts WRITE_TIMING_VIEWS=1 CORNERS=typ do-generate_abstract
	sed -i 's/^\(\s*\)SIZE \(.*\)$$/\1SIZE \2\n\1SYMMETRY X Y ;/' $(TOP_ABSTRACT)/spc_station.lef
	sed -i 's/^\(\s*\)DIRECTION INPUT ;$$/&\n\1ANTENNAGATEAREA 0.06 ;/' $(TOP_ABSTRACT)/spc_station.lef
	tclsh $(TOP_REPO)/flow/common/abstract_outline.tcl $(TOP_ABSTRACT)/spc_station.lef

# ------------------------------------------------------------------------------
#  Outline
# ------------------------------------------------------------------------------

# Die and core as config.mk gives them to the floorplan stage, from the
# partition view in use. It builds no view and starts no stage.
top-outline:
	@test -f $(TOP_STATION_DIR)/spc_station.lef || { echo "top-outline: $(TOP_STATION_DIR)/spc_station.lef is missing"; exit 1; }
	@sed -nE 's/^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;.*/partition   \1 x \2 um/p' $(TOP_STATION_DIR)/spc_station.lef | head -1
	@$(MAKE) --no-print-directory -s -f $(TOP_FLOW)/config.mk STATION_DIR=$(TOP_STATION_DIR) \
	  --eval 'top-outline-print: ; @echo "DIE_AREA  = $$(DIE_AREA)"; echo "CORE_AREA = $$(CORE_AREA)"' top-outline-print

# ------------------------------------------------------------------------------
#  Synthesis
# ------------------------------------------------------------------------------

top-synth: $(TOP_RESULTS)/1_synth.odb

$(TOP_SIGNATURE)/synth: FORCE | $(TOP_SRAM_VIEWS) $(TOP_STATION_LEF)
	$(call top_signature,$(TOP_SYNTH_IN))

$(TOP_RESULTS)/1_synth.odb: $(TOP_SIGNATURE)/synth
	$(call mapping_scripts,$(TOP_BUILD)/scripts)
	$(TOP_ORFS) SCRIPTS_DIR=$(TOP_BUILD)/scripts do-yosys-canonicalize do-yosys
	$(TOP_ORFS) do-1_synth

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
#  Clock tree
# ------------------------------------------------------------------------------

top-cts: $(TOP_RESULTS)/4_cts.odb

$(TOP_SIGNATURE)/cts: FORCE | $(TOP_RESULTS)/3_place.odb
	$(call top_signature,$(TOP_CTS_IN))

$(TOP_RESULTS)/4_cts.odb: $(TOP_SIGNATURE)/cts
	$(TOP_ORFS) do-cts

# ------------------------------------------------------------------------------
#  Global route
# ------------------------------------------------------------------------------

top-grt: $(TOP_RESULTS)/5_1_grt.odb

$(TOP_SIGNATURE)/grt: FORCE | $(TOP_RESULTS)/4_cts.odb
	$(call top_signature,$(TOP_GRT_IN))

# The repair after global routing works on the worst tenth of the failing
# endpoints, as the partition's does. Run top_06 skipped it, when 2,290
# endpoints failed by up to 4.3 ns on reset pins; after the tree of run
# top_08 the worst is -1.84 ns and hold misses by 0.67 ns.
$(TOP_RESULTS)/5_1_grt.odb: $(TOP_SIGNATURE)/grt
	$(TOP_ORFS) TNS_END_PERCENT=10 do-5_1_grt

# ------------------------------------------------------------------------------
#  Detailed route, fill, final report and GDS
# ------------------------------------------------------------------------------

top-route: $(TOP_RESULTS)/5_route.odb

$(TOP_SIGNATURE)/route: FORCE | $(TOP_RESULTS)/5_1_grt.odb
	$(call top_signature,$(TOP_ROUTE_IN))

# Over a global route with a few hundred overflows detailed routing gets 20
# iterations, where it got four over 81,423 (run top_08), and the larger
# thread count, fixed because the router's result depends on it (ten up to
# run top_13). These settings override those of config.mk.
TOP_ROUTE_CORES    = 12
TOP_ROUTE_SETTINGS = DETAILED_ROUTE_END_ITERATION=19 SKIP_ANTENNA_REPAIR_POST_DRT=1

$(TOP_RESULTS)/5_route.odb: $(TOP_SIGNATURE)/route
	$(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_CORES) $(TOP_ROUTE_SETTINGS) do-5_2_route
	$(TOP_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

# The GDS takes the partition's and the SRAMs' layouts in place of their
# abstracts
top-final: $(TOP_RESULTS)/6_final.gds

$(TOP_SIGNATURE)/final: FORCE | $(TOP_RESULTS)/5_route.odb
	$(call top_signature,$(TOP_FINAL_IN))

# Metal fill stays out, as at the partition: the stock flow streams it to
# the wrong GDS layers, and sign-off's DRC does not read it. This setting
# overrides that of config.mk.
TOP_FINAL_SETTINGS = USE_FILL=0

$(TOP_RESULTS)/6_final.gds: $(TOP_SIGNATURE)/final
	@test -f $(TOP_STATION_GDS) || { echo "top-final: $(TOP_STATION_GDS) is missing"; exit 1; }
	$(TOP_ORFS) $(TOP_FINAL_SETTINGS) do-finish
	$(TOP_ORFS) $(TOP_FINAL_SETTINGS) do-gds

# ------------------------------------------------------------------------------
#  Checks and cleanup
# ------------------------------------------------------------------------------

TOP_CHECK_DB ?= $(TOP_RESULTS)/3_place.odb
TOP_CHECK     = openroad -no_init -no_splash -exit -threads $(TOP_CORES) \
	$(TOP_REPO)/scripts/check_floorplan_top.tcl

# The H-tree's layers are read from the newest routed database
TOP_ROUTED_DB ?= $(firstword $(wildcard $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_1_grt.odb))
TOP_HTREE_CHECK = openroad -no_init -no_splash -exit $(TOP_REPO)/scripts/check_htree_layers.tcl

top-check: $(TOP_CHECK_DB)
	status=0; \
	CHECK_DB=$< CHECK_CONFIG=$(TOP_FLOW)/config.mk $(TOP_CHECK) || status=1; \
	CHECK_DB=$(TOP_ROUTED_DB) $(TOP_HTREE_CHECK) || status=1; \
	exit $$status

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
	@test -n "$(TOP_ROUTED_DB)" || { echo "top-check-fails: no routed database for the H-tree case"; exit 1; }
	GOOD_DB=$(TOP_ROUTED_DB) BAD_DB=$(TOP_BUILD)/check/htree_bad.odb openroad -no_init -no_splash -exit \
		$(TOP_REPO)/tests/cases/htree_layers_bad.tcl
	@if CHECK_DB=$(TOP_BUILD)/check/htree_bad.odb $(TOP_HTREE_CHECK); then \
		echo "top-check-fails: the H-tree layer check passed a leg on met2"; exit 1; \
	else \
		echo "top-check-fails: the H-tree layer check failed as expected"; \
	fi

# Worst paths at ss_100C_1v60, mode func, placement parasitics
TOP_SLOW_LIBERTY = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
	$(TOP_VIEWS)/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib $(TOP_STATION_DIR)/spc_station_slow.lib

top-timing: $(TOP_RESULTS)/3_place.odb
	LIBERTY="$(TOP_SLOW_LIBERTY)" FLOW_DB=$< FLOW_SDC=$(TOP_SDC) REPORT_DIR=$(TOP_BUILD)/timing \
		FLOW_HOME=$(FLOW_HOME) openroad -no_init -no_splash -exit -threads $(TOP_CORES) \
		$(TOP_REPO)/flow/common/report_paths.tcl

# Placed layout picture
top-picture: $(TOP_RESULTS)/3_place.odb
	LAYOUT_DB=$< LAYOUT_PNG=$(TOP_BUILD)/spc_top_place.png openroad -no_init -no_splash -exit \
		$(TOP_REPO)/scripts/layout_png.tcl

# Routed layout picture
top-route-picture: $(TOP_RESULTS)/6_final.gds
	LAYOUT_DB=$(TOP_RESULTS)/6_final.odb LAYOUT_PNG=$(TOP_BUILD)/spc_top_route.png openroad -no_init -no_splash -exit \
		$(TOP_REPO)/scripts/layout_png.tcl

top-clean:
	rm -rf $(TOP_BUILD)/results $(TOP_BUILD)/logs $(TOP_BUILD)/reports \
		$(TOP_BUILD)/objects $(TOP_SIGNATURE)

FORCE:
