# ==============================================================================
# station.mk  spc_station flow, stage by stage
# ==============================================================================
# Each stage depends on a digest of its inputs, which is rewritten only when
# their content changes, so an edit restarts the flow at the first stage that
# reads the edited file.

STATION_MAKE    := $(abspath $(lastword $(MAKEFILE_LIST)))
STATION_ROOT    := $(abspath $(dir $(STATION_MAKE))/..)
STATION_BUILD   ?= $(STATION_ROOT)/build/spc_station
STATION_CONFIG  := $(STATION_ROOT)/flow/spc_station/config.mk
STATION_COMMON  := $(STATION_ROOT)/flow/common
STATION_SDC     := $(STATION_ROOT)/constraints/spc_station.sdc
STATION_LIST    ?= $(STATION_ROOT)/rtl/station.f
STATION_RESULTS := $(STATION_BUILD)/results
STATION_STAMPS  := $(STATION_BUILD)/stamps
STATION_CORES   := 4
STATION_ROUTE_CORES := 10
STATION_LIBERTY := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

STATION_RTL ?= $(addprefix $(STATION_ROOT)/,$(shell grep -v -e '^[[:space:]]*$$' -e '^[[:space:]]*//' -e '^[[:space:]]*\#' $(STATION_LIST) 2>/dev/null))

# The flow gets its settings on its own command line, STATION_SETTINGS adds
# trial ones. MAKEFLAGS is cleared so that the caller's command-line
# variables do not reach it. A lock on the build folder makes a second run
# there wait instead of writing the same databases.
STATION_ORFS = mkdir -p $(STATION_BUILD) && flock $(STATION_BUILD)/.flow.lock \
  env MAKEFLAGS= $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(STATION_CONFIG) \
  VERILOG_FILES="$(STATION_RTL)" \
  NUM_CORES=$(STATION_CORES) \
  WORK_HOME=$(STATION_BUILD) \
  RESULTS_DIR=$(STATION_RESULTS) \
  LOG_DIR=$(STATION_BUILD)/logs \
  REPORTS_DIR=$(STATION_BUILD)/reports \
  OBJECTS_DIR=$(STATION_BUILD)/objects \
  $(STATION_SETTINGS)

include $(STATION_ROOT)/flow/common/mapping.mk

STATION_OPENROAD = openroad -no_init -no_splash -exit -threads $(STATION_CORES)

# ------------------------------------------------------------------------------
# Input digests
# ------------------------------------------------------------------------------

# A stage reads the sections of the settings up to its own, so an edit to
# the placement settings does not restart synthesis.
STATION_SETTINGS_FILES = $(STATION_CONFIG) $(STATION_COMMON)/common.mk
station_settings_to = for file in $(STATION_SETTINGS_FILES); do sed -n '1,/^\# $(1)$$/p' $$file; done

STATION_NETLIST_INPUTS   = $(STATION_LIST) $(STATION_RTL) $(STATION_COMMON)/keep_wrappers.tcl $(MAPPING_SCRIPT)
STATION_SYNTH_INPUTS     = $(STATION_RESULTS)/1_2_yosys.v $(STATION_SDC)
STATION_FLOORPLAN_INPUTS = $(STATION_RESULTS)/1_synth.odb $(STATION_RESULTS)/1_synth.sdc \
  $(STATION_COMMON)/scan_swap.tcl $(STATION_ROOT)/flow/spc_station/pins.tcl $(STATION_ROOT)/flow/spc_station/pdn.tcl
STATION_GLOBAL_INPUTS    = $(STATION_RESULTS)/2_floorplan.odb $(STATION_RESULTS)/2_floorplan.sdc \
  $(STATION_COMMON)/layer_rc.tcl $(STATION_COMMON)/scan_stitch.tcl $(STATION_COMMON)/scan_queries.tcl $(STATION_COMMON)/connect_supplies.tcl \
  $(STATION_ROOT)/flow/spc_station/pre_global_place.tcl $(STATION_ROOT)/flow/spc_station/post_global_place.tcl \
  $(STATION_ROOT)/flow/spc_station/builder_inflate.tcl
STATION_PLACE_INPUTS     = $(STATION_RESULTS)/3_3_place_gp.odb $(STATION_COMMON)/layer_rc.tcl $(STATION_COMMON)/placement_padding.tcl \
  $(STATION_COMMON)/connect_supplies.tcl
STATION_CTS_INPUTS       = $(STATION_RESULTS)/3_place.odb $(STATION_SDC) $(STATION_COMMON)/layer_rc.tcl $(STATION_COMMON)/placement_padding.tcl \
  $(STATION_COMMON)/post_cts.tcl $(STATION_COMMON)/port_register_skew.tcl $(STATION_COMMON)/split_clock_leaves.tcl
STATION_GRT_INPUTS       = $(STATION_RESULTS)/4_cts.odb $(STATION_COMMON)/layer_rc.tcl $(STATION_COMMON)/global_route.tcl \
  $(STATION_COMMON)/allow_congestion.tcl $(STATION_COMMON)/skip_diodes.tcl \
  $(STATION_ROOT)/flow/spc_station/pre_global_route.tcl \
  $(STATION_COMMON)/antennas.tcl $(STATION_COMMON)/placement_padding.tcl
STATION_ROUTE_INPUTS     = $(STATION_RESULTS)/5_1_grt.odb $(STATION_COMMON)/layer_rc.tcl $(STATION_COMMON)/placement_padding.tcl
STATION_FINAL_INPUTS     = $(STATION_RESULTS)/5_route.odb

# $(1) stage, $(2) prerequisite, $(3) input files, $(4) last settings section
define station_digest
$(STATION_STAMPS)/$(1).sha256: $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(3); $$(call station_settings_to,$(4)) | sha256sum; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call station_digest,netlist,,$(STATION_NETLIST_INPUTS),Floorplan))
$(eval $(call station_digest,synth,$(STATION_RESULTS)/1_2_yosys.v,$(STATION_SYNTH_INPUTS),Floorplan))
$(eval $(call station_digest,floorplan,$(STATION_RESULTS)/1_synth.odb,$(STATION_FLOORPLAN_INPUTS),Placement))
$(eval $(call station_digest,global_place,$(STATION_RESULTS)/2_floorplan.odb,$(STATION_GLOBAL_INPUTS),Clock tree))
$(eval $(call station_digest,place,$(STATION_RESULTS)/3_3_place_gp.odb,$(STATION_PLACE_INPUTS),Clock tree))
$(eval $(call station_digest,cts,$(STATION_RESULTS)/3_place.odb,$(STATION_CTS_INPUTS),Global route))
$(eval $(call station_digest,grt,$(STATION_RESULTS)/4_cts.odb,$(STATION_GRT_INPUTS),Detailed route))
$(eval $(call station_digest,route,$(STATION_RESULTS)/5_1_grt.odb,$(STATION_ROUTE_INPUTS),Finishing))
$(eval $(call station_digest,final,$(STATION_RESULTS)/5_route.odb,$(STATION_FINAL_INPUTS),End))

.PHONY: FORCE
FORCE:

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

$(STATION_RESULTS)/1_2_yosys.v: $(STATION_STAMPS)/netlist.sha256
	@test -n "$(strip $(STATION_RTL))" || { echo "station: $(STATION_LIST) lists no RTL"; exit 1; }
	$(call mapping_scripts,$(STATION_BUILD)/scripts)
	$(STATION_ORFS) SCRIPTS_DIR=$(STATION_BUILD)/scripts do-yosys-canonicalize do-yosys

$(STATION_RESULTS)/1_synth.odb: $(STATION_STAMPS)/synth.sha256
	cp $(STATION_SDC) $(STATION_RESULTS)/1_2_yosys.sdc
	$(STATION_ORFS) do-1_synth

# The floorplan's own timing repair runs before placement, on wire-load
# estimates of unbuffered nets with thousands of loads, and only loops. A
# margin of -100 ns ends it at once; placement repairs with real wires.
$(STATION_RESULTS)/2_floorplan.odb: $(STATION_STAMPS)/floorplan.sha256
	$(STATION_ORFS) SETUP_SLACK_MARGIN=-100 do-floorplan

$(STATION_RESULTS)/3_3_place_gp.odb: $(STATION_STAMPS)/global_place.sha256
	$(STATION_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# Placement ends with the flow's optional setup repair, whose database
# replaces the detailed placement as 3_place.odb.
$(STATION_RESULTS)/3_place.odb: $(STATION_STAMPS)/place.sha256
	$(STATION_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place.sdc do-3_6_place_repair_timing
	cp $(STATION_RESULTS)/3_6_place_repair_timing.odb $@

$(STATION_RESULTS)/4_cts.odb: $(STATION_STAMPS)/cts.sha256
	$(STATION_ORFS) do-4_1_cts do-4_cts

# The repair after global routing stays in: without it the routed wires
# left 2,295 slew pins and -4.362 ns of setup slack (run station_08).
$(STATION_RESULTS)/5_1_grt.odb: $(STATION_STAMPS)/grt.sha256
	$(STATION_ORFS) do-5_1_grt

# Detailed routing alone takes the larger thread count. The count is fixed,
# since the router's result depends on it; run station_09 used eight.
$(STATION_RESULTS)/5_route.odb: $(STATION_STAMPS)/route.sha256
	$(STATION_ORFS) NUM_CORES=$(STATION_ROUTE_CORES) do-5_2_route
	$(STATION_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

# Fill, the flow's final report with its own extraction, then the GDS
$(STATION_RESULTS)/6_final.gds: $(STATION_STAMPS)/final.sha256
	$(STATION_ORFS) do-finish
	$(STATION_ORFS) do-gds

.PHONY: station-synth station-floorplan station-global-place station-place station-cts
.PHONY: station-grt station-route station-final
station-synth:        $(STATION_RESULTS)/1_synth.odb
station-floorplan:    $(STATION_RESULTS)/2_floorplan.odb
station-global-place: $(STATION_RESULTS)/3_3_place_gp.odb
station-place:        $(STATION_RESULTS)/3_place.odb
station-cts:          $(STATION_RESULTS)/4_cts.odb
station-grt:          $(STATION_RESULTS)/5_1_grt.odb
station-route:        $(STATION_RESULTS)/5_route.odb
station-final:        $(STATION_RESULTS)/6_final.gds

# ------------------------------------------------------------------------------
# ECO round on the routed database
# ------------------------------------------------------------------------------
# flow/common/eco.tcl on a copy of 6_final.odb in eco/: sign-off's extraction
# of the routed layout is read at the slow and fast corners, slew,
# capacitance, setup and hold are repaired, the new and changed cells are
# legalized with the others locked, the changed nets' wires destroyed and
# the incremental global route written as eco/5_1_grt.odb; the flow's own
# detailed route, fill, final report and GDS follow in eco/. It is not in
# the sign-off chain: on run station_18 the detailed route stopped on
# register reset pins without access point (DRT-1231), nets that the round
# had not touched, in a session of its own as in the same session.

STATION_ECO      = $(STATION_BUILD)/eco
STATION_ECO_RUN  = $(STATION_ROOT)/build/signoff/spc_station_routed
STATION_ECO_ORFS = $(STATION_ORFS) RESULTS_DIR=$(STATION_ECO) LOG_DIR=$(STATION_ECO)/logs \
  REPORTS_DIR=$(STATION_ECO)/reports

.PHONY: station-eco
station-eco: $(STATION_RESULTS)/6_final.gds
	cd $(STATION_ROOT) && signoff run signoff/spc_station.toml --only parasitics --out $(STATION_ECO_RUN) -j 8
	rm -rf $(STATION_ECO) && mkdir -p $(STATION_ECO)
	cp $(STATION_RESULTS)/6_final.odb $(STATION_ECO)/6_0_routed.odb
	cp $(STATION_RESULTS)/6_final.sdc $(STATION_ECO)/6_0_routed.sdc
	cp $(STATION_RESULTS)/6_final.sdc $(STATION_ECO)/5_1_grt.sdc
	$(STATION_ECO_ORFS) RUN_SCRIPT=$(STATION_COMMON)/eco.tcl RUN_LOG_NAME_STEM=eco \
	  ECO_SPEF_DIR=$(STATION_ECO_RUN)/parasitics ECO_SDC=$(STATION_SDC) run
	grep -q '^eco after\|^eco: nothing to repair' $(STATION_ECO)/logs/eco.log
	if grep -q '^eco after' $(STATION_ECO)/logs/eco.log; then \
	  $(STATION_ECO_ORFS) NUM_CORES=$(STATION_ROUTE_CORES) do-5_2_route && \
	  $(STATION_ECO_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc && \
	  $(STATION_ECO_ORFS) do-finish && $(STATION_ECO_ORFS) do-gds; \
	fi

# ------------------------------------------------------------------------------
# Abstract and timing views
# ------------------------------------------------------------------------------
# The views come from the final database and the flow's extracted SPEF,
# in a folder of their own. Each corner is written in a session of its own,
# because with both loaded the fast view gets the slow clock-to-output and
# hides hold misses at the top. The SDC is read without drivers, which
# write_timing_model would fold into every arc. write_abstract_lef leaves
# out SYMMETRY, which the mirrored copies need, and gives the inputs no
# antenna gate area, so top nets into them would pass check_antennas and
# still break the rule in the GDS. Its obstructions are widened to the
# outline, as in the top's abstract of the placed partition.

STATION_VIEWS = $(STATION_BUILD)/views

# The views give each output a load limit, so that the top's repair buffers
# a partition output beside its pin: without one, u_station_3's scan_out[2]
# drove 216 fF of top wire with a slew of 0.93 ns, and the top's output
# scan_out[14] missed setup by 0.254 ns (run top_27).
STATION_OUTPUT_MAX_CAP = 0.1

STATION_VIEWS_ORFS = $(STATION_ORFS) RESULTS_DIR=$(STATION_VIEWS) LOG_DIR=$(STATION_VIEWS)/logs \
  REPORTS_DIR=$(STATION_VIEWS)/reports ABSTRACT_SOURCE=6_final WRITE_TIMING_VIEWS=1

$(STATION_VIEWS)/spc_station.lef: $(STATION_RESULTS)/6_final.gds $(STATION_SDC)
	@mkdir -p $(STATION_VIEWS)
	cp $(STATION_RESULTS)/6_final.odb $(STATION_RESULTS)/6_final.spef $(STATION_VIEWS)/
	cp $(STATION_SDC) $(STATION_VIEWS)/6_final.sdc
	$(STATION_VIEWS_ORFS) CORNERS=slow do-generate_abstract
	$(STATION_VIEWS_ORFS) CORNERS=fast do-generate_abstract
	$(STATION_VIEWS_ORFS) CORNERS=typ do-generate_abstract
	sed -i 's/^\(\s*\)SIZE \(.*\)$$/\1SIZE \2\n\1SYMMETRY X Y ;/' $(STATION_VIEWS)/spc_station.lef
	sed -i 's/^\(\s*\)DIRECTION INPUT ;$$/&\n\1ANTENNAGATEAREA 0.06 ;/' $(STATION_VIEWS)/spc_station.lef
	for corner in slow fast typ; do \
	  sed -i 's/^\(\s*\)direction : output;$$/&\n\1max_capacitance : $(STATION_OUTPUT_MAX_CAP);/' $(STATION_VIEWS)/spc_station_$$corner.lib || exit 1; \
	done
	tclsh $(STATION_ROOT)/flow/common/abstract_outline.tcl $(STATION_VIEWS)/spc_station.lef

.PHONY: station-views
station-views: $(STATION_VIEWS)/spc_station.lef

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

# Outline at the built starting utilization (30%), scan flops counted
.PHONY: station-outline
station-outline: $(STATION_RESULTS)/1_synth.odb
	STATION_DB=$< $(STATION_OPENROAD) $(STATION_ROOT)/flow/spc_station/outline.tcl

# Outline of the frozen netlist at the specification's 50%, for the column
# and channel of the built top
.PHONY: station-outline-freeze
station-outline-freeze: $(STATION_RESULTS)/1_synth.odb
	STATION_DB=$< OUTLINE_UTILIZATION=0.5 OUTLINE_COLUMN=1449.56 OUTLINE_CHANNEL=39.44 \
	  $(STATION_OPENROAD) $(STATION_ROOT)/flow/spc_station/outline.tcl

# Worst paths after detailed placement, slow corner
.PHONY: station-timing
station-timing: $(STATION_RESULTS)/3_place.odb
	FLOW_DB=$< FLOW_SDC=$(STATION_SDC) LIBERTY="$(STATION_LIBERTY)" REPORT_DIR=$(STATION_BUILD)/timing \
	  $(STATION_OPENROAD) $(STATION_COMMON)/report_paths.tcl

# Wire by unit: each unit's half-perimeter wire length after placement and
# its share of the global route's demand on each layer, with a map of
# demand over capacity per gcell (white to yellow under half, red to one,
# purple over)
.PHONY: station-wire-report
station-wire-report: $(STATION_RESULTS)/5_1_grt.odb
	WIRE_DB=$(STATION_RESULTS)/3_place.odb WIRE_OUT=$(STATION_BUILD)/wire_nets.txt \
	  $(STATION_OPENROAD) $(STATION_COMMON)/wire_by_unit.tcl > $(STATION_BUILD)/wire_nets.log 2>&1
	python3 $(STATION_COMMON)/demand_map.py $(STATION_RESULTS)/route.guide $(STATION_BUILD)/wire_nets.txt \
	  $(STATION_BUILD)/logs/5_1_grt.log $(STATION_BUILD)/demand_map.png > $(STATION_BUILD)/wire_report.txt
	cat $(STATION_BUILD)/wire_report.txt

# Placed cells coloured by unit (builder red, hit buffer green, slots blue),
# with the router's markers where a detailed route has run
STATION_DIE_AREA = $(shell sed -n 's/^export DIE_AREA *= *//p' $(STATION_CONFIG))

.PHONY: station-unit-map
station-unit-map: $(STATION_RESULTS)/3_place.odb
	UNIT_DB=$< UNIT_OUT=$(STATION_BUILD)/unit_cells.txt $(STATION_OPENROAD) $(STATION_ROOT)/scripts/unit_map.tcl
	python3 $(STATION_ROOT)/scripts/unit_map.py $(STATION_BUILD)/unit_cells.txt \
	  $(word 3,$(STATION_DIE_AREA)) $(word 4,$(STATION_DIE_AREA)) $(STATION_BUILD)/unit_map.png \
	  $(wildcard $(STATION_BUILD)/reports/5_route_drc.rpt)

STATION_LEFS = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef

.PHONY: station-picture
station-picture: $(STATION_RESULTS)/3_place.odb
	FLOW_DB=$< DEF_FILE=$(STATION_BUILD)/spc_station_place.def $(STATION_OPENROAD) $(STATION_COMMON)/write_def.tcl
	klayout -zz -r $(STATION_COMMON)/picture.py -rd def_file=$(STATION_BUILD)/spc_station_place.def \
	  -rd lef_files="$(STATION_LEFS)" -rd picture=$(STATION_BUILD)/spc_station_place.png -rd width=900

# Routed layout picture
.PHONY: station-route-picture
station-route-picture: $(STATION_RESULTS)/6_final.gds
	klayout -zz -r $(STATION_COMMON)/picture.py -rd def_file=$(STATION_RESULTS)/6_final.def \
	  -rd lef_files="$(STATION_LEFS)" -rd picture=$(STATION_BUILD)/spc_station_route.png -rd width=900

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

STATION_CHECK_SETTINGS = FLOW_DB=$(STATION_RESULTS)/3_3_place_gp.odb \
  FLOOR_DB=$(STATION_RESULTS)/2_floorplan.odb \
  LIMITS=$(STATION_ROOT)/signoff/spc_station.limits.toml \
  MAX_ROUTING_LAYER=met4 SCAN_CHAINS=4 START_UTILIZATION=50 \
  PENDING=$(STATION_ROOT)/signoff/pending

STATION_CHECK_SCRIPT = $(STATION_OPENROAD) $(STATION_ROOT)/scripts/check_floorplan.tcl

# Floorplan and scan targets on the placed partition
.PHONY: station-check
station-check: $(STATION_RESULTS)/3_3_place_gp.odb
	$(STATION_CHECK_SETTINGS) $(STATION_CHECK_SCRIPT)

# The check must fail on a deliberately bad setting, and for that reason
.PHONY: station-check-fails
station-check-fails: $(STATION_RESULTS)/3_3_place_gp.odb
	@mkdir -p $(STATION_BUILD)/checks
	@if env $(STATION_CHECK_SETTINGS) $$(cat $(STATION_ROOT)/tests/cases/check_floorplan_bad.env) \
	    $(STATION_CHECK_SCRIPT) > $(STATION_BUILD)/checks/bad_setting.log 2>&1; then \
	  echo "station-check-fails: the floorplan check passed a bad setting"; exit 1; \
	elif ! grep -q '^FAIL routing' $(STATION_BUILD)/checks/bad_setting.log; then \
	  echo "station-check-fails: the floorplan check failed for another reason"; exit 1; \
	else \
	  grep '^FAIL' $(STATION_BUILD)/checks/bad_setting.log; \
	  echo "station-check-fails: the floorplan check failed as expected"; \
	fi

# Continuous integration: through global placement, then the constraints in
# each mode, macros, supplies and the floorplan targets
.PHONY: station-ci
station-ci: $(STATION_RESULTS)/3_3_place_gp.odb station-check station-check-fails
	for mode in flow func shift; do \
	  CHECK_MODE=$$mode FLOW_DB=$< FLOW_SDC=$(STATION_SDC) LIBERTY="$(STATION_LIBERTY)" \
	    $(STATION_OPENROAD) $(STATION_COMMON)/flow_checks.tcl || exit 1; \
	done
	@mkdir -p $(STATION_BUILD)/checks
	@if CHECK_MODE=flow FLOW_DB=$< FLOW_SDC=$(STATION_ROOT)/tests/cases/flow_check_false_path.sdc \
	    FLOW_CHECK_BASE_SDC=$(STATION_SDC) LIBERTY="$(STATION_LIBERTY)" \
	    $(STATION_OPENROAD) $(STATION_COMMON)/flow_checks.tcl > $(STATION_BUILD)/checks/false_path.log 2>&1; then \
	  echo "station-ci: the flow check passed hit inputs made false"; exit 1; \
	elif ! grep -q '^FAIL constrained (flow): .*(from hit_' $(STATION_BUILD)/checks/false_path.log; then \
	  echo "station-ci: the flow check failed the false hit inputs for another reason"; exit 1; \
	else \
	  grep -m 1 '^FAIL constrained' $(STATION_BUILD)/checks/false_path.log | cut -c1-160; \
	  echo "station-ci: the flow check failed the false hit inputs as expected"; \
	fi
