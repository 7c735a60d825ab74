# ==============================================================================
# checks.mk  scan shift and four-state reset simulations
# ==============================================================================
# The checks read what the flows have written and never start a flow. A
# missing netlist or database stops them with an error.

CHECKS_ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS_BUILD    := $(CHECKS_ROOT)/build/checks
CHECKS_OPENROAD  = openroad -no_init -no_splash -exit -threads 2

PDK_ROOT  ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow

CHECKS_STATION_RESULTS ?= $(CHECKS_ROOT)/build/spc_station/results
CHECKS_TOP_RESULTS     ?= $(CHECKS_ROOT)/build/spc_top/results

# Newest of the listed files, else the last one named
newest = $(or $(firstword $(shell ls -t $(1) 2>/dev/null)),$(lastword $(1)))

# ------------------------------------------------------------------------------
# Models and simulator
# ------------------------------------------------------------------------------
# Icarus reads the kit's cell models as they are, UDPs included, and keeps X.
# UNIT_DELAY puts 1 ns on every flop and latch output, so shifting through
# zero-delay clock buffers and lockup latches has no race.

CELL_MODELS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
              $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
SRAM_NAME   = sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_SOURCE = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/$(SRAM_NAME).v
SRAM_MODEL  = $(CHECKS_BUILD)/$(SRAM_NAME).v
SRAM_LEF    = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$(SRAM_NAME).lef
CELL_LEFS   = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
              $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef

ICARUS = iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=\#1

# Icarus cannot bind the SRAM's mem ahead of its declaration, so a run-time
# copy declares it first. Its access messages are turned off.
$(SRAM_MODEL): $(SRAM_SOURCE)
	@mkdir -p $(@D)
	sed -e '/^reg \[DATA_WIDTH-1:0\] *mem /d' \
	    -e 's/^\( *parameter T_HOLD.*\)$$/\1\n  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];/' \
	    -e 's/VERBOSE = 1/VERBOSE = 0/' $< > $@

# ==============================================================================
# Scan shift
# ==============================================================================

SCAN_BENCH  = $(CHECKS_ROOT)/scripts/scan/scan_tb.sv
SCAN_TRACER = $(CHECKS_ROOT)/scripts/scan/chains.tcl
SCAN_BREAK  = $(CHECKS_ROOT)/tests/cases/scan_break.tcl
SCAN_SELECT = $(CHECKS_ROOT)/tests/cases/chip_select_break.tcl

# Trace of one design into its folder: $(1) folder, $(2) settings of chains.tcl
scan_trace = SCAN_DIR=$(1) $(2) $(CHECKS_OPENROAD) $(SCAN_TRACER) > $(1)/chains.log 2>&1; \
  status=$$?; grep '^chains:' $(1)/chains.log; exit $$status

# Shift simulation of one traced folder: $(1) folder, $(2) netlist, $(3) more models.
# The summary and verdict are printed even when the lines before them are cut.
scan_simulate = $(ICARUS) -I $(1) -s scan_tb -o $(1)/scan.vvp $(CELL_MODELS) $(3) $(2) $(SCAN_BENCH) \
  && vvp -n $(1)/scan.vvp > $(1)/scan.log; status=$$?; \
  grep -E '^(chain|chip select[ :])' $(1)/scan.log | head -n 80; grep -E '^(chip selects|SCAN)' $(1)/scan.log; \
  [ $$status -eq 0 ] && grep -q '^SCAN PASS' $(1)/scan.log

.PHONY: check-scan check-scan-station check-scan-top check-scan-fails check-scan-chip-select-fails
check-scan: check-scan-station

# ------------------------------------------------------------------------------
# Station
# ------------------------------------------------------------------------------
# The trace is kept until the database changes. Its stamp is written only
# when every chain was found whole. The database is not a prerequisite, so
# that a make file which also holds the flow's rules never rebuilds it here.

SCAN_STATION_DB  ?= $(call newest,$(CHECKS_STATION_RESULTS)/6_final.odb $(CHECKS_STATION_RESULTS)/3_place.odb $(CHECKS_STATION_RESULTS)/3_3_place_gp.odb)
SCAN_STATION_DIR  = $(CHECKS_BUILD)/scan/spc_station
SCAN_STAMP        = $(SCAN_STATION_DIR)/traced

.PHONY: scan-station-trace
scan-station-trace:
	@test -f $(SCAN_STATION_DB) || { echo "check-scan: $(SCAN_STATION_DB) is missing"; exit 1; }
	@if [ $(SCAN_STAMP) -nt $(SCAN_STATION_DB) ] && [ $(SCAN_STAMP) -nt $(SCAN_TRACER) ]; then \
	  echo "check-scan: trace of $(SCAN_STATION_DB) is current"; \
	else \
	  rm -rf $(SCAN_STATION_DIR) && mkdir -p $(SCAN_STATION_DIR) && \
	  ($(call scan_trace,$(SCAN_STATION_DIR),SCAN_DB=$(SCAN_STATION_DB) SCAN_CHAINS=4)) && \
	  touch $(SCAN_STAMP); \
	fi

check-scan-station: scan-station-trace
	$(call scan_simulate,$(SCAN_STATION_DIR),$(SCAN_STATION_DIR)/netlist.v)

# One SCD pin tied low in a copy of the station netlist. The shift simulation
# and the trace must both fail on it.
SCAN_BROKEN_DIR = $(CHECKS_BUILD)/scan/broken

check-scan-fails: scan-station-trace
	rm -rf $(SCAN_BROKEN_DIR) && mkdir -p $(SCAN_BROKEN_DIR)/trace
	tclsh $(SCAN_BREAK) $(SCAN_STATION_DIR)/netlist.v $(SCAN_BROKEN_DIR)/netlist.v
	cp $(SCAN_STATION_DIR)/*.svh $(SCAN_BROKEN_DIR)/
	@if $(call scan_simulate,$(SCAN_BROKEN_DIR),$(SCAN_BROKEN_DIR)/netlist.v); then \
	  echo "check-scan-fails: the shift simulation passed a broken chain"; exit 1; \
	fi
	@if ($(call scan_trace,$(SCAN_BROKEN_DIR)/trace,SCAN_LEFS="$(CELL_LEFS)" \
	  SCAN_NETLISTS=$(SCAN_BROKEN_DIR)/netlist.v SCAN_TOP=spc_station SCAN_CHAINS=4)); then \
	  echo "check-scan-fails: the chain trace passed a broken chain"; exit 1; \
	fi
	@echo "check-scan-fails: simulation and trace both failed on the broken chain, as expected"

# ------------------------------------------------------------------------------
# Top
# ------------------------------------------------------------------------------
# The top's database holds the partitions as blocks. Its netlist is read
# together with the stitched station netlist, so that the 16 partition chains
# are traced and shifted through the partitions. The trace also finds the
# csb0 and csb1 pins of every SRAM, which must stay high while scan_en is.

SCAN_TOP_DB      ?= $(call newest,$(CHECKS_TOP_RESULTS)/6_final.odb $(CHECKS_TOP_RESULTS)/3_place.odb $(CHECKS_TOP_RESULTS)/3_3_place_gp.odb)
SCAN_TOP_STATION ?= $(SCAN_STATION_DIR)/netlist.v
SCAN_TOP_DIR      = $(CHECKS_BUILD)/scan/spc_top

.PHONY: scan-top-trace
scan-top-trace: scan-station-trace
	@test -f $(SCAN_TOP_DB) || { echo "check-scan-top: $(SCAN_TOP_DB) is missing"; exit 1; }
	rm -rf $(SCAN_TOP_DIR) && mkdir -p $(SCAN_TOP_DIR)
	NETLIST_DB=$(SCAN_TOP_DB) NETLIST_FILE=$(SCAN_TOP_DIR)/spc_top_blocks.v \
	  $(CHECKS_OPENROAD) $(CHECKS_ROOT)/scripts/scan/write_netlist.tcl > $(SCAN_TOP_DIR)/write.log 2>&1
	$(call scan_trace,$(SCAN_TOP_DIR),SCAN_LEFS="$(CELL_LEFS) $(SRAM_LEF)" \
	  SCAN_NETLISTS="$(SCAN_TOP_DIR)/spc_top_blocks.v $(SCAN_TOP_STATION)" SCAN_TOP=spc_top SCAN_CHAINS=20 \
	  SCAN_SRAM_MASTER=$(SRAM_NAME) SCAN_SRAMS=8)

check-scan-top: scan-top-trace $(SRAM_MODEL)
	$(call scan_simulate,$(SCAN_TOP_DIR),$(SCAN_TOP_DIR)/netlist.v,$(SRAM_MODEL))

# csb0 of one SRAM moved onto a scan flop's output in a copy of the top
# netlist. The shift simulation must fail and name that pin.
SCAN_SELECT_DIR = $(CHECKS_BUILD)/scan/chip_select

check-scan-chip-select-fails: scan-top-trace $(SRAM_MODEL)
	rm -rf $(SCAN_SELECT_DIR) && mkdir -p $(SCAN_SELECT_DIR)
	tclsh $(SCAN_SELECT) $(SCAN_TOP_DIR)/netlist.v $(SCAN_SELECT_DIR)/netlist.v $(SRAM_NAME) > $(SCAN_SELECT_DIR)/moved.txt; \
	  status=$$?; cat $(SCAN_SELECT_DIR)/moved.txt; exit $$status
	cp $(SCAN_TOP_DIR)/*.svh $(SCAN_SELECT_DIR)/
	@if $(call scan_simulate,$(SCAN_SELECT_DIR),$(SCAN_SELECT_DIR)/netlist.v,$(SRAM_MODEL)); then \
	  echo "check-scan-chip-select-fails: the shift simulation passed a chip select that toggles"; exit 1; \
	fi
	@pin="$$(sed -n 's/^chip_select_break: csb0 of \(.*\) moved .*/\1 csb0 at 0/p' $(SCAN_SELECT_DIR)/moved.txt)"; \
	if [ -z "$$pin" ] || ! grep -qF "$$pin" $(SCAN_SELECT_DIR)/scan.log; then \
	  echo "check-scan-chip-select-fails: the moved csb0 pin is not among the events"; exit 1; \
	fi
	@echo "check-scan-chip-select-fails: the shift simulation failed on the moved chip select, as expected"

# ==============================================================================
# Four-state reset
# ==============================================================================

FOURSTATE_BENCH = $(CHECKS_ROOT)/scripts/fourstate/fourstate_tb.sv
FOURSTATE_BREAK = $(CHECKS_ROOT)/tests/cases/fourstate_break.tcl

FOURSTATE_STATION_NETLIST ?= $(firstword $(wildcard $(CHECKS_STATION_RESULTS)/6_final.v $(CHECKS_STATION_RESULTS)/1_synth.v) $(CHECKS_STATION_RESULTS)/1_2_yosys.v)
FOURSTATE_TOP_NETLIST     ?= $(firstword $(wildcard $(CHECKS_TOP_RESULTS)/6_final.v $(CHECKS_TOP_RESULTS)/1_synth.v) $(CHECKS_TOP_RESULTS)/1_2_yosys.v)

# Reset simulation: $(1) folder, $(2) netlists and models, $(3) defines
fourstate_simulate = mkdir -p $(1) && $(ICARUS) $(3) -s fourstate_tb -o $(1)/fourstate.vvp $(CELL_MODELS) $(2) $(FOURSTATE_BENCH) \
  && vvp -n $(1)/fourstate.vvp > $(1)/fourstate.log; status=$$?; grep -v 'finish called\|^FATAL\|Time:' $(1)/fourstate.log; \
  [ $$status -eq 0 ] && grep -q '^FOURSTATE PASS' $(1)/fourstate.log

.PHONY: check-fourstate check-fourstate-station check-fourstate-top check-fourstate-stitched check-fourstate-fails
check-fourstate: check-fourstate-station check-fourstate-top

check-fourstate-station:
	@test -f $(FOURSTATE_STATION_NETLIST) || { echo "check-fourstate: $(FOURSTATE_STATION_NETLIST) is missing"; exit 1; }
	rm -rf $(CHECKS_BUILD)/fourstate/spc_station
	$(call fourstate_simulate,$(CHECKS_BUILD)/fourstate/spc_station,$(FOURSTATE_STATION_NETLIST))

check-fourstate-top: $(SRAM_MODEL)
	@for netlist in $(FOURSTATE_TOP_NETLIST) $(FOURSTATE_STATION_NETLIST); do \
	  test -f $$netlist || { echo "check-fourstate: $$netlist is missing"; exit 1; }; \
	done
	rm -rf $(CHECKS_BUILD)/fourstate/spc_top
	$(call fourstate_simulate,$(CHECKS_BUILD)/fourstate/spc_top,$(SRAM_MODEL) $(FOURSTATE_TOP_NETLIST) $(FOURSTATE_STATION_NETLIST),-DSPC_TOP)

# The stitched station netlist, where scan_out is driven by the last flop of
# each chain rather than tied low
check-fourstate-stitched: scan-station-trace
	rm -rf $(CHECKS_BUILD)/fourstate/spc_station_stitched
	$(call fourstate_simulate,$(CHECKS_BUILD)/fourstate/spc_station_stitched,$(SCAN_STATION_DIR)/netlist.v)

# A copy of the station netlist with one reset pin open must fail
FOURSTATE_BROKEN_DIR = $(CHECKS_BUILD)/fourstate/broken

check-fourstate-fails:
	@test -f $(FOURSTATE_STATION_NETLIST) || { echo "check-fourstate-fails: $(FOURSTATE_STATION_NETLIST) is missing"; exit 1; }
	rm -rf $(FOURSTATE_BROKEN_DIR) && mkdir -p $(FOURSTATE_BROKEN_DIR)
	tclsh $(FOURSTATE_BREAK) $(FOURSTATE_STATION_NETLIST) $(FOURSTATE_BROKEN_DIR)/netlist.v
	@if $(call fourstate_simulate,$(FOURSTATE_BROKEN_DIR),$(FOURSTATE_BROKEN_DIR)/netlist.v); then \
	  echo "check-fourstate-fails: the reset simulation passed an open reset pin"; exit 1; \
	fi
	@echo "check-fourstate-fails: the reset simulation failed on the open reset pin, as expected"

# ==============================================================================
# All
# ==============================================================================

.PHONY: checks
checks: check-scan check-scan-top check-scan-fails check-scan-chip-select-fails check-fourstate check-fourstate-fails check-fourstate-stitched
