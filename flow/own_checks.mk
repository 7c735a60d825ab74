# ==============================================================================
# own_checks.mk  flat timing, clocks, hold buffers and utilization
# ==============================================================================
# These checks measure what signoff does not. Each copies its inputs into
# build/own_checks first, because the flows and sign-off runs rewrite them.
# The guard lets a recursive make name this file beside the Makefile whether
# or not the Makefile includes it.

ifndef OWN_CHECKS_MK
OWN_CHECKS_MK := $(abspath $(lastword $(MAKEFILE_LIST)))

OWN_ROOT  := $(abspath $(dir $(OWN_CHECKS_MK))/..)
OWN_BUILD := $(OWN_ROOT)/build/own_checks
OWN_TOOLS := $(OWN_ROOT)/scripts/own
OWN_CASES := $(OWN_ROOT)/tests/cases

PDK_ROOT  ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow

OWN_MAKE     = $(MAKE) --no-print-directory -f $(OWN_ROOT)/Makefile -f $(OWN_CHECKS_MK)
OWN_STA      = sta -no_init -no_splash -threads 2 -exit
OWN_OPENROAD = openroad -no_init -no_splash -threads 2 -exit
OWN_TIMEOUT  = timeout 3600

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

OWN_TOP_OUT         ?= $(OWN_ROOT)/build/signoff/spc_top
OWN_STATION_OUT     ?= $(OWN_ROOT)/build/signoff/spc_station
OWN_STATION_RESULTS ?= $(OWN_ROOT)/build/spc_station/results
OWN_TOP_RESULTS     ?= $(OWN_ROOT)/build/spc_top/results

OWN_STATION_FINAL_DB     ?= $(OWN_STATION_RESULTS)/6_final.odb
OWN_TOP_FINAL_DB         ?= $(OWN_TOP_RESULTS)/6_final.odb
OWN_STATION_FLOORPLAN_DB ?= $(OWN_STATION_RESULTS)/2_floorplan.odb
OWN_HOLD_STATION_DB      ?= $(OWN_STATION_FINAL_DB)
OWN_HOLD_TOP_DB          ?= $(OWN_TOP_FINAL_DB)
OWN_CHANNEL_DB           ?= $(OWN_TOP_FINAL_DB)

OWN_SRAM_CELL    = sky130_sram_1kbyte_1rw1r_32x256_8
OWN_SRAM_LIB    ?= $(OWN_ROOT)/build/spc_top/views/$(OWN_SRAM_CELL)_TT_1p8V_25C.lib
OWN_CELL_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
OWN_CELL_LEFS    = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
                   $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef

# 1 for a dry run on estimated parasitics and stand-in databases, which
# prints DRY RUN and never PASS
OWN_DRY_RUN ?= 0

# ------------------------------------------------------------------------------
# Limits
# ------------------------------------------------------------------------------

OWN_PARTITIONS         = 4
OWN_SRAM_CLOCK_PINS    = 16
OWN_INSERTION_LIMIT_NS = 6.0
OWN_SKEW_LIMIT_NS      = 0.8
OWN_SPREAD_LIMIT_NS    = 0.100
OWN_HOLD_LIMIT_PCT     = 8
OWN_HOLD_NAME          = ^hold[0-9]+$$
OWN_TARGET_PCT         = 50
OWN_TOLERANCE_PCT      = 2
OWN_CHANNELS           = 2
OWN_CHANNEL_LIMIT_UM   = 40
OWN_IR_LIMIT_PCT       = 3
OWN_IR_RAILS           = VDD VSS

# Corners by session, CORNER:MODE:CHECKS
OWN_FLAT_SESSIONS  = ss_100C_1v60:func:setup+hold ss_100C_1v60:shift:hold \
                     ff_n40C_1v95:func:hold ff_n40C_1v95:shift:hold
OWN_FLAT_CORNERS   = $(sort $(foreach session,$(OWN_FLAT_SESSIONS),$(firstword $(subst :, ,$(session)))))
OWN_CLOCK_CORNERS  = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

# Copy of one level's sign-off output: $(1) from, $(2) to, $(3) corners
own_copy_level = rm -rf $(2) && mkdir -p $(2)/layout $(2)/parasitics && \
  cp $(1)/layout/final.v $(2)/layout/ && \
  for corner in $(3); do cp $(1)/parasitics/$$corner.spef $(2)/parasitics/ || exit 1; done && \
  if [ -f $(1)/ESTIMATED ]; then cp $(1)/ESTIMATED $(2)/; fi

# Settings of a flat sta session: $(1) folder of the copies
own_flat_env = OWN_ROOT=$(OWN_ROOT) OWN_DRY_RUN=$(OWN_DRY_RUN) \
  OWN_TOP_OUT=$(1)/spc_top OWN_STATION_OUT=$(1)/spc_station \
  OWN_CELL_LIB_DIR=$(OWN_CELL_LIB_DIR) OWN_SRAM_LIB=$(1)/$(notdir $(OWN_SRAM_LIB)) \
  OWN_SRAM_CELL=$(OWN_SRAM_CELL) OWN_PARTITIONS=$(OWN_PARTITIONS)

.PHONY: own-checks own-flat-timing own-clocks own-hold-buffers own-utilization own-ir-drop \
        own-checks-fails own-dry-inputs own-dry-run

# ==============================================================================
# Flat timing
# ==============================================================================
# One sta process per corner and mode, because with several corners loaded
# generated latencies mix. flat_summary.tcl gives the verdict.

OWN_FLAT_DIR ?= $(OWN_BUILD)/flat_timing
OWN_FLAT_SDC ?= constraints/spc_top.sdc

# Partition interfaces by port name, NAME:PATTERN,PATTERN
OWN_FLAT_INTERFACES ?= hit:hit_* win:win_* tpl:tpl_* seg:seg_* ring:ring_in_*,ring_out_* \
                       scan:scan_*,test_mode reset:rst_n,ring_rst_n

own-flat-timing:
	@rm -rf $(OWN_FLAT_DIR) && mkdir -p $(OWN_FLAT_DIR)
	@test -f $(OWN_SRAM_LIB) || { echo "own-flat-timing: FAIL, $(OWN_SRAM_LIB) is missing (make top-views)"; exit 1; }
	@cp $(OWN_SRAM_LIB) $(OWN_FLAT_DIR)/
	@($(call own_copy_level,$(OWN_TOP_OUT),$(OWN_FLAT_DIR)/spc_top,$(OWN_FLAT_CORNERS))) 2>&1 | sed 's/^/own-flat-timing: /'; \
	  [ $${PIPESTATUS[0]} -eq 0 ] || { echo "own-flat-timing: FAIL, the top's sign-off output is incomplete"; exit 1; }
	@($(call own_copy_level,$(OWN_STATION_OUT),$(OWN_FLAT_DIR)/spc_station,$(OWN_FLAT_CORNERS))) 2>&1 | sed 's/^/own-flat-timing: /'; \
	  [ $${PIPESTATUS[0]} -eq 0 ] || { echo "own-flat-timing: FAIL, the partition's sign-off output is incomplete"; exit 1; }
	@results=""; \
	for session in $(OWN_FLAT_SESSIONS); do \
	  IFS=: read corner mode checks <<< "$$session"; \
	  name=$(OWN_FLAT_DIR)/$$corner.$$mode; results="$$results $$name.result"; \
	  $(call own_flat_env,$(OWN_FLAT_DIR)) OWN_SDC=$(OWN_FLAT_SDC) OWN_CORNER=$$corner OWN_MODE=$$mode \
	    OWN_CHECKS="$${checks//+/ }" OWN_FLAT_INTERFACES="$(OWN_FLAT_INTERFACES)" OWN_RESULT=$$name.result OWN_REPORT=$$name.paths \
	    $(OWN_TIMEOUT) $(OWN_STA) $(OWN_TOOLS)/flat_timing.tcl > $$name.log 2>&1; \
	  grep '^own-flat-timing' $$name.log || echo "own-flat-timing $$corner $$mode: FAIL, sta ended without a result, see $$name.log"; \
	done; \
	OWN_DRY_RUN=$(OWN_DRY_RUN) OWN_FLAT_INTERFACES="$(OWN_FLAT_INTERFACES)" OWN_PARTITIONS=$(OWN_PARTITIONS) \
	  tclsh $(OWN_TOOLS)/flat_summary.tcl $$results | tee $(OWN_FLAT_DIR)/summary.log; \
	exit $${PIPESTATUS[0]}

# ==============================================================================
# Clocks
# ==============================================================================

OWN_CLOCK_DIR ?= $(OWN_BUILD)/clocks
OWN_CLOCK_SDC ?= constraints/spc_top.sdc

own-clocks:
	@rm -rf $(OWN_CLOCK_DIR) && mkdir -p $(OWN_CLOCK_DIR)
	@test -f $(OWN_SRAM_LIB) || { echo "own-clocks: FAIL, $(OWN_SRAM_LIB) is missing (make top-views)"; exit 1; }
	@cp $(OWN_SRAM_LIB) $(OWN_CLOCK_DIR)/
	@($(call own_copy_level,$(OWN_TOP_OUT),$(OWN_CLOCK_DIR)/spc_top,$(OWN_CLOCK_CORNERS))) 2>&1 | sed 's/^/own-clocks: /'; \
	  [ $${PIPESTATUS[0]} -eq 0 ] || { echo "own-clocks: FAIL, the top's sign-off output is incomplete"; exit 1; }
	@($(call own_copy_level,$(OWN_STATION_OUT),$(OWN_CLOCK_DIR)/spc_station,$(OWN_CLOCK_CORNERS))) 2>&1 | sed 's/^/own-clocks: /'; \
	  [ $${PIPESTATUS[0]} -eq 0 ] || { echo "own-clocks: FAIL, the partition's sign-off output is incomplete"; exit 1; }
	@results=""; \
	for corner in $(OWN_CLOCK_CORNERS); do \
	  name=$(OWN_CLOCK_DIR)/$$corner; results="$$results $$name.result"; \
	  $(call own_flat_env,$(OWN_CLOCK_DIR)) OWN_SDC=$(OWN_CLOCK_SDC) OWN_CORNER=$$corner OWN_MODE=func \
	    OWN_SRAM_CLOCK_PINS=$(OWN_SRAM_CLOCK_PINS) OWN_RESULT=$$name.result \
	    $(OWN_TIMEOUT) $(OWN_STA) $(OWN_TOOLS)/clocks.tcl > $$name.log 2>&1; \
	  grep '^own-clocks' $$name.log || echo "own-clocks $$corner: FAIL, sta ended without a result, see $$name.log"; \
	done; \
	OWN_DRY_RUN=$(OWN_DRY_RUN) OWN_INSERTION_LIMIT_NS=$(OWN_INSERTION_LIMIT_NS) OWN_SKEW_LIMIT_NS=$(OWN_SKEW_LIMIT_NS) \
	  OWN_SPREAD_LIMIT_NS=$(OWN_SPREAD_LIMIT_NS) tclsh $(OWN_TOOLS)/clocks_summary.tcl $$results | tee $(OWN_CLOCK_DIR)/summary.log; \
	exit $${PIPESTATUS[0]}

# ==============================================================================
# Hold buffers
# ==============================================================================

OWN_HOLD_DIR ?= $(OWN_BUILD)/hold_buffers

# One level: $(1) name, $(2) database
own_hold_level = cp $(2) $(OWN_HOLD_DIR)/$(1).odb 2>/dev/null || { echo "own-hold-buffers $(1): FAIL, $(2) is missing"; exit 1; }; \
  OWN_LEVEL=$(1) OWN_DB=$(OWN_HOLD_DIR)/$(1).odb OWN_SOURCE=$(2) OWN_LIMIT_PCT=$(OWN_HOLD_LIMIT_PCT) OWN_HOLD_NAME='$(OWN_HOLD_NAME)' \
  OWN_DRY_RUN=$(OWN_DRY_RUN) $(OWN_TIMEOUT) $(OWN_OPENROAD) $(OWN_TOOLS)/hold_buffers.tcl > $(OWN_HOLD_DIR)/$(1).log 2>&1; \
  status=$$?; grep '^own-hold-buffers' $(OWN_HOLD_DIR)/$(1).log || echo "own-hold-buffers $(1): FAIL, openroad ended without a verdict"; \
  exit $$status

own-hold-buffers:
	@rm -rf $(OWN_HOLD_DIR) && mkdir -p $(OWN_HOLD_DIR)
	@status=0; \
	($(call own_hold_level,spc_station,$(OWN_HOLD_STATION_DB))) || status=1; \
	($(call own_hold_level,spc_top,$(OWN_HOLD_TOP_DB))) || status=1; \
	exit $$status

# ==============================================================================
# Utilization and channels
# ==============================================================================

OWN_UTILIZATION_DIR ?= $(OWN_BUILD)/utilization

own-utilization:
	@rm -rf $(OWN_UTILIZATION_DIR) && mkdir -p $(OWN_UTILIZATION_DIR)
	@cp $(OWN_STATION_FLOORPLAN_DB) $(OWN_UTILIZATION_DIR)/spc_station_floorplan.odb 2>/dev/null || \
	  { echo "own-utilization: FAIL, $(OWN_STATION_FLOORPLAN_DB) is missing"; exit 1; }
	@cp $(OWN_CHANNEL_DB) $(OWN_UTILIZATION_DIR)/spc_top.odb 2>/dev/null || \
	  { echo "own-utilization: FAIL, $(OWN_CHANNEL_DB) is missing"; exit 1; }
	@OWN_FLOORPLAN_DB=$(OWN_UTILIZATION_DIR)/spc_station_floorplan.odb OWN_TOP_DB=$(OWN_UTILIZATION_DIR)/spc_top.odb \
	  OWN_TARGET_PCT=$(OWN_TARGET_PCT) OWN_TOLERANCE_PCT=$(OWN_TOLERANCE_PCT) OWN_PARTITION_CELL=spc_station \
	  OWN_SOURCE=$(OWN_CHANNEL_DB) OWN_CHANNELS=$(OWN_CHANNELS) OWN_CHANNEL_LIMIT_UM=$(OWN_CHANNEL_LIMIT_UM) OWN_DRY_RUN=$(OWN_DRY_RUN) \
	  $(OWN_TIMEOUT) $(OWN_OPENROAD) $(OWN_TOOLS)/utilization.tcl > $(OWN_UTILIZATION_DIR)/utilization.log 2>&1; \
	status=$$?; grep '^own-utilization' $(OWN_UTILIZATION_DIR)/utilization.log || echo "own-utilization: FAIL, openroad ended without a verdict"; \
	exit $$status

# ==============================================================================
# Static IR drop
# ==============================================================================
# The partition's drop below its pins adds to the top's drop at them, so the
# two levels' worst drops on a rail are summed against the 3%.

OWN_IR_DIR ?= $(OWN_BUILD)/ir_drop

# Copy of one level's solver output: $(1) sign-off folder, $(2) copy
own_copy_ir = rm -rf $(2) && mkdir -p $(2)/ir && \
  for rail in $(OWN_IR_RAILS); do for kind in log tcl voltage.csv; do \
    cp $(1)/ir/$$rail.$$kind $(2)/ir/ || exit 1; \
  done; done && \
  if [ -f $(1)/report.json ]; then cp $(1)/report.json $(2)/; fi

own-ir-drop:
	@rm -rf $(OWN_IR_DIR) && mkdir -p $(OWN_IR_DIR)
	@($(call own_copy_ir,$(OWN_TOP_OUT),$(OWN_IR_DIR)/spc_top)) 2>&1 | sed 's/^/own-ir-drop: /'; \
	  [ $${PIPESTATUS[0]} -eq 0 ] || { echo "own-ir-drop: FAIL, the top's sign-off output has no IR report"; exit 1; }
	@($(call own_copy_ir,$(OWN_STATION_OUT),$(OWN_IR_DIR)/spc_station)) 2>&1 | sed 's/^/own-ir-drop: /'; \
	  [ $${PIPESTATUS[0]} -eq 0 ] || { echo "own-ir-drop: FAIL, the partition's sign-off output has no IR report"; exit 1; }
	@$(OWN_TIMEOUT) python3 $(OWN_TOOLS)/ir_summary.py --top $(OWN_IR_DIR)/spc_top --station $(OWN_IR_DIR)/spc_station \
	  --top-config $(OWN_ROOT)/signoff/spc_top.toml --station-config $(OWN_ROOT)/signoff/spc_station.toml \
	  --rails "$(OWN_IR_RAILS)" --limit-pct $(OWN_IR_LIMIT_PCT) --pdk-root $(PDK_ROOT) | tee $(OWN_IR_DIR)/summary.log; \
	exit $${PIPESTATUS[0]}

# ==============================================================================
# All
# ==============================================================================
# A dry run never counts here.

own-checks:
	@if [ "$(OWN_DRY_RUN)" != 0 ]; then echo "own-checks: FAIL, OWN_DRY_RUN=$(OWN_DRY_RUN), a dry run is no sign-off"; exit 1; fi
	@failed=""; \
	for target in own-flat-timing own-clocks own-hold-buffers own-utilization own-ir-drop; do \
	  $(OWN_MAKE) $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: FAIL,$$failed"; exit 1; fi; \
	echo "own-checks: PASS, all five"

# ==============================================================================
# Dry run
# ==============================================================================
# Netlists and estimated parasitics from the clock tree databases, in the
# folder layout of a sign-off run, then the four checks on them. Hold buffers
# are counted in the clock tree databases and channels in the top's placement.

OWN_DRY_DIR         = $(OWN_BUILD)/dry
OWN_DRY_STATION_DB ?= $(OWN_STATION_RESULTS)/4_cts.odb
OWN_DRY_TOP_DB     ?= $(OWN_TOP_RESULTS)/4_cts.odb
OWN_DRY_CHANNEL_DB ?= $(OWN_TOP_RESULTS)/3_place.odb

own-dry-inputs:
	@test -f $(OWN_SRAM_LIB) || { echo "own-dry-inputs: FAIL, $(OWN_SRAM_LIB) is missing (make top-views)"; exit 1; }
	@for level in spc_station spc_top; do \
	  database=$$([ $$level = spc_top ] && echo $(OWN_DRY_TOP_DB) || echo $(OWN_DRY_STATION_DB)); \
	  rm -rf $(OWN_DRY_DIR)/$$level && mkdir -p $(OWN_DRY_DIR)/$$level && \
	  cp $$database $(OWN_DRY_DIR)/$$level/source.odb || { echo "own-dry-inputs: FAIL, $$database is missing"; exit 1; }; \
	  OWN_DB=$(OWN_DRY_DIR)/$$level/source.odb OWN_OUT=$(OWN_DRY_DIR)/$$level \
	    OWN_CORNERS="$(OWN_CLOCK_CORNERS)" OWN_RC=$(FLOW_HOME)/platforms/sky130hd/setRC.tcl \
	    OWN_LIBS="$(OWN_CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(OWN_SRAM_LIB)" \
	    $(OWN_TIMEOUT) $(OWN_OPENROAD) $(OWN_TOOLS)/dry_inputs.tcl > $(OWN_DRY_DIR)/$$level.log 2>&1; \
	  grep '^dry_inputs' $(OWN_DRY_DIR)/$$level.log || { echo "own-dry-inputs: FAIL, see $(OWN_DRY_DIR)/$$level.log"; exit 1; }; \
	done

own-dry-run:
	@failed=""; \
	for target in own-flat-timing own-clocks own-hold-buffers own-utilization; do \
	  $(OWN_MAKE) $$target OWN_DRY_RUN=1 \
	    OWN_TOP_OUT=$(OWN_DRY_DIR)/spc_top OWN_STATION_OUT=$(OWN_DRY_DIR)/spc_station \
	    OWN_HOLD_STATION_DB=$(OWN_DRY_DIR)/spc_station/source.odb OWN_HOLD_TOP_DB=$(OWN_DRY_DIR)/spc_top/source.odb \
	    OWN_CHANNEL_DB=$(OWN_DRY_CHANNEL_DB) OWN_FLAT_DIR=$(OWN_DRY_DIR)/flat_timing \
	    OWN_CLOCK_DIR=$(OWN_DRY_DIR)/clocks OWN_HOLD_DIR=$(OWN_DRY_DIR)/hold_buffers \
	    OWN_UTILIZATION_DIR=$(OWN_DRY_DIR)/utilization \
	    || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-dry-run: FAIL,$$failed"; exit 1; fi; \
	echo "own-dry-run: complete, figures only, no sign-off"

# ==============================================================================
# Bad inputs
# ==============================================================================
# Each check runs on a small input from tests/cases that it must fail, and
# must name the expected reason in its FAIL line.

OWN_FAILS_DIR = $(OWN_BUILD)/fails
OWN_TINY      = $(OWN_FAILS_DIR)/tiny
OWN_TINY_SDC  = $(patsubst $(OWN_ROOT)/%,%,$(OWN_TINY))/tiny.sdc
OWN_TINY_INTERFACES = input:d output:q
OWN_TINY_RESULT     = $(OWN_FAILS_DIR)/flat_timing/ss_100C_1v60.func.result
OWN_TINY_SUMMARY    = OWN_FLAT_INTERFACES="$(OWN_TINY_INTERFACES)" OWN_PARTITIONS=2 tclsh $(OWN_TOOLS)/flat_summary.tcl

OWN_EXPECT_FLAT        = ^own-flat-timing: FAIL, negative slack: setup
OWN_EXPECT_FLAT_LACKS  = ^own-flat-timing: FAIL, .* lacks setup interface output of u_station_1$$
OWN_EXPECT_FLAT_LINE   = ^own-flat-timing: FAIL, unparsed line in .*: setup interface u_station_0 input -?[0-9.]+$$
OWN_EXPECT_CLOCKS      = ^own-clocks: FAIL, over the limit: skew, partition clk spread
OWN_EXPECT_HOLD        = ^own-hold-buffers spc_station: FAIL, over the limit: hold buffer share
OWN_EXPECT_UTILIZATION = ^own-utilization: FAIL, over the limit: starting utilization, channel width
OWN_EXPECT_IR_OVER     = ^own-ir-drop: FAIL, over the limit: VDD;
OWN_EXPECT_IR_UNREAD   = ^own-ir-drop: FAIL, unread input: .*/spc_top/ir/VDD.log has no finished IR report

# Expected failure: $(1) name, $(2) log, $(3) pattern of the FAIL line, $(4) command
own_expect_fail = $(4) > $(2) 2>&1; status=$$?; cat $(2); \
  if [ $$status -eq 0 ]; then echo "own-checks-fails: $(1) passed its bad input"; exit 1; fi; \
  grep -Eq '$(3)' $(2) || { echo "own-checks-fails: $(1) failed, but not for the expected reason"; exit 1; }; \
  echo "own-checks-fails: $(1) failed as expected"

own-checks-fails:
	@rm -rf $(OWN_FAILS_DIR) && mkdir -p $(OWN_FAILS_DIR)
	@tclsh $(OWN_CASES)/own_tiny_levels.tcl $(OWN_TINY)
	@for level in station top; do \
	  OWN_CASE_DIR=$(OWN_FAILS_DIR)/databases OWN_CASE_LEVEL=$$level OWN_CASE_LEFS="$(OWN_CELL_LEFS)" \
	    $(OWN_TIMEOUT) $(OWN_OPENROAD) $(OWN_CASES)/own_bad_databases.tcl > $(OWN_FAILS_DIR)/databases_$$level.log 2>&1 || \
	    { echo "own-checks-fails: FAIL, the bad $$level databases were not written"; exit 1; }; \
	done
	@$(call own_expect_fail,own-flat-timing,$(OWN_FAILS_DIR)/flat_timing.log,$(OWN_EXPECT_FLAT), \
	  $(OWN_MAKE) own-flat-timing OWN_FLAT_DIR=$(OWN_FAILS_DIR)/flat_timing OWN_TOP_OUT=$(OWN_TINY)/spc_top \
	  OWN_STATION_OUT=$(OWN_TINY)/spc_station OWN_FLAT_SDC=$(OWN_TINY_SDC) OWN_PARTITIONS=2 \
	  OWN_FLAT_SESSIONS=ss_100C_1v60:func:setup+hold OWN_FLAT_INTERFACES="$(OWN_TINY_INTERFACES)" OWN_DRY_RUN=0)
	@$(call own_expect_fail,flat summary without an interface line,$(OWN_FAILS_DIR)/flat_lacks.log,$(OWN_EXPECT_FLAT_LACKS), \
	  sed '/^setup interface u_station_1 output /d' $(OWN_TINY_RESULT) > $(OWN_FAILS_DIR)/flat_lacks.result && \
	  $(OWN_TINY_SUMMARY) $(OWN_FAILS_DIR)/flat_lacks.result)
	@$(call own_expect_fail,flat summary on a cut interface line,$(OWN_FAILS_DIR)/flat_line.log,$(OWN_EXPECT_FLAT_LINE), \
	  sed '/^setup interface u_station_0 input /s/ [^ ]* [^ ]*$$//' $(OWN_TINY_RESULT) > $(OWN_FAILS_DIR)/flat_line.result && \
	  $(OWN_TINY_SUMMARY) $(OWN_FAILS_DIR)/flat_line.result)
	@$(call own_expect_fail,own-clocks,$(OWN_FAILS_DIR)/clocks.log,$(OWN_EXPECT_CLOCKS), \
	  $(OWN_MAKE) own-clocks OWN_CLOCK_DIR=$(OWN_FAILS_DIR)/clocks OWN_TOP_OUT=$(OWN_TINY)/spc_top \
	  OWN_STATION_OUT=$(OWN_TINY)/spc_station OWN_CLOCK_SDC=$(OWN_TINY_SDC) OWN_PARTITIONS=2 \
	  OWN_CLOCK_CORNERS=ss_100C_1v60 OWN_SRAM_CLOCK_PINS=0 OWN_DRY_RUN=0)
	@$(call own_expect_fail,own-hold-buffers,$(OWN_FAILS_DIR)/hold_buffers.log,$(OWN_EXPECT_HOLD), \
	  $(OWN_MAKE) own-hold-buffers OWN_HOLD_DIR=$(OWN_FAILS_DIR)/hold_buffers \
	  OWN_HOLD_STATION_DB=$(OWN_FAILS_DIR)/databases/hold.odb OWN_HOLD_TOP_DB=$(OWN_FAILS_DIR)/databases/hold.odb OWN_DRY_RUN=0)
	@$(call own_expect_fail,own-utilization,$(OWN_FAILS_DIR)/utilization.log,$(OWN_EXPECT_UTILIZATION), \
	  $(OWN_MAKE) own-utilization OWN_UTILIZATION_DIR=$(OWN_FAILS_DIR)/utilization \
	  OWN_STATION_FLOORPLAN_DB=$(OWN_FAILS_DIR)/databases/floorplan.odb OWN_CHANNEL_DB=$(OWN_FAILS_DIR)/databases/top.odb OWN_DRY_RUN=0)
	@for kind in over unread; do \
	  python3 $(OWN_CASES)/ir_bad_levels.py $(OWN_FAILS_DIR)/ir_$$kind $$kind || \
	    { echo "own-checks-fails: FAIL, the bad IR reports were not written"; exit 1; }; \
	done
	@$(call own_expect_fail,own-ir-drop over the limit,$(OWN_FAILS_DIR)/ir_over.log,$(OWN_EXPECT_IR_OVER), \
	  $(OWN_MAKE) own-ir-drop OWN_IR_DIR=$(OWN_FAILS_DIR)/ir_drop_over \
	  OWN_TOP_OUT=$(OWN_FAILS_DIR)/ir_over/spc_top OWN_STATION_OUT=$(OWN_FAILS_DIR)/ir_over/spc_station)
	@$(call own_expect_fail,own-ir-drop on a cut report,$(OWN_FAILS_DIR)/ir_unread.log,$(OWN_EXPECT_IR_UNREAD), \
	  $(OWN_MAKE) own-ir-drop OWN_IR_DIR=$(OWN_FAILS_DIR)/ir_drop_unread \
	  OWN_TOP_OUT=$(OWN_FAILS_DIR)/ir_unread/spc_top OWN_STATION_OUT=$(OWN_FAILS_DIR)/ir_unread/spc_station)
	@echo "own-checks-fails: PASS, all five checks failed on their bad inputs for the expected reason"

endif
