# ------------------------------------------------------------------
# Makefile : Rapakivi-SPC build, checks and hand-off views
# ------------------------------------------------------------------
SHELL := /bin/bash
export TMPDIR := /tmp

VIEWS := build/views

.PHONY: all ci test views signoff signoff-station signoff-top

# both levels to GDS, then the hand-off views
all: views

# landing checks (the README's test command)
ci:
	bash scripts/ci.sh

# testbench on the RTL through the sign-off tool
test:
	signoff run signoff/spc_top.toml --only lock,design,bench --out build/signoff/test -j 8

# Hand-off views: partition abstract, Liberty and GDS, top GDS, both final
# netlists, the flow's extracted SPEF and the constraints
views: station-views top-final
	mkdir -p $(VIEWS)
	cp build/spc_station/views/spc_station.lef $(VIEWS)/
	cp build/spc_station/views/spc_station_slow.lib build/spc_station/views/spc_station_typ.lib \
	   build/spc_station/views/spc_station_fast.lib $(VIEWS)/
	cp build/spc_station/results/6_final.gds $(VIEWS)/spc_station.gds
	cp build/spc_station/results/6_final.v $(VIEWS)/spc_station.v
	cp build/spc_station/results/6_final.spef $(VIEWS)/spc_station.spef
	cp build/spc_top/results/6_final.gds $(VIEWS)/spc_top.gds
	cp build/spc_top/results/6_final.v $(VIEWS)/spc_top.v
	cp build/spc_top/results/6_final.spef $(VIEWS)/spc_top.spef
	cp constraints/spc_station.sdc constraints/spc_top.sdc flow/spc_top/htree.tcl $(VIEWS)/

# Sign-off of every level from this checkout, the partition first, then the
# project's own checks. Every step runs, and the target fails if any failed.
signoff-station: station-views
	signoff run signoff/spc_station.toml --out build/signoff/spc_station -j 8

signoff-top: views
	signoff run signoff/spc_top.toml --out build/signoff/spc_top -j 8

signoff:
	status=0; \
	$(MAKE) signoff-station || status=1; \
	$(MAKE) signoff-top || status=1; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) own-checks-fails || status=1; \
	$(MAKE) checks || status=1; \
	exit $$status

-include flow/station.mk
-include flow/top.mk
-include flow/checks.mk
-include flow/own_checks.mk
