# ------------------------------------------------------------------
# Makefile : Rapakivi-SPC build, checks and hand-off views
# ------------------------------------------------------------------
SHELL := /bin/bash
export TMPDIR := /tmp

VIEWS := build/views

.PHONY: all ci test views

# both levels through placement, then the views that exist so far
all: station-place top-place views

# landing checks (the README's test command)
ci:
	bash scripts/ci.sh

# testbench on the RTL through the sign-off tool
test:
	signoff run signoff/spc_top.toml --only lock,design,bench --out build/signoff/test -j 8

# Hand-off views. The abstract and timing views come from the partition's
# placement with its own clock tree. GDS and SPEF need routed databases,
# which neither level has yet, so the target stops there with an error.
views: top-station-abstract top-place
	mkdir -p $(VIEWS)
	cp build/spc_top/station_abstract/spc_station.lef $(VIEWS)/
	cp build/spc_top/station_abstract/spc_station_slow.lib $(VIEWS)/
	cp build/spc_top/station_abstract/spc_station_fast.lib $(VIEWS)/
	cp build/spc_station/results/1_2_yosys.v $(VIEWS)/spc_station_synth.v
	cp build/spc_top/results/1_2_yosys.v $(VIEWS)/spc_top_synth.v
	cp constraints/spc_station.sdc constraints/spc_top.sdc $(VIEWS)/
	@echo "views: no GDS or SPEF yet, because neither level is routed"
	@exit 1

-include flow/station.mk
-include flow/top.mk
-include flow/checks.mk
