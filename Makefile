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

# ------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------
# make views RUN=station_18/top_17 builds both levels, then copies their
# views and the sign-off runs' netlists and SPEF into build/views with a
# manifest. make views-files does the copying alone, on the folders named
# below, and starts no flow stage. VIEWS_MIXED=1 accepts a top whose
# sign-off read another partition than the one handed off.

VIEWS_STATION_RESULTS ?= build/spc_station/results
VIEWS_STATION_VIEWS   ?= build/spc_station/views
VIEWS_STATION_SIGNOFF ?= build/signoff/spc_station
VIEWS_TOP_RESULTS     ?= build/spc_top/results
VIEWS_TOP_SIGNOFF     ?= build/signoff/spc_top
VIEWS_MIXED           ?= 0
RUN                   ?= signoff-$(shell git rev-parse --short HEAD 2>/dev/null)

.PHONY: views-files views-fails

views: station-views top-final
	$(MAKE) --no-print-directory views-files

views-files:
	python3 scripts/views/write_views.py --run "$(RUN)" --out $(VIEWS) \
	  --station-results $(VIEWS_STATION_RESULTS) --station-views $(VIEWS_STATION_VIEWS) \
	  --station-signoff $(VIEWS_STATION_SIGNOFF) \
	  --top-results $(VIEWS_TOP_RESULTS) --top-signoff $(VIEWS_TOP_SIGNOFF) \
	  $(if $(filter 1,$(VIEWS_MIXED)),--allow-mixed)

# The script must take a stand-in run and refuse the same run with an
# abstract whose inputs carry no antenna values
VIEWS_CASE = build/views_case

views-fails:
	@for kind in good bare; do \
	  rm -rf $(VIEWS_CASE)/$$kind && python3 tests/cases/views_stand_ins.py $(VIEWS_CASE)/$$kind $$kind || exit 1; \
	  $(MAKE) --no-print-directory views-files RUN=stand-in VIEWS=$(VIEWS_CASE)/$$kind/views \
	    VIEWS_STATION_RESULTS=$(VIEWS_CASE)/$$kind/spc_station/results VIEWS_STATION_VIEWS=$(VIEWS_CASE)/$$kind/spc_station/views \
	    VIEWS_STATION_SIGNOFF=$(VIEWS_CASE)/$$kind/signoff/spc_station \
	    VIEWS_TOP_RESULTS=$(VIEWS_CASE)/$$kind/spc_top/results VIEWS_TOP_SIGNOFF=$(VIEWS_CASE)/$$kind/signoff/spc_top \
	    > $(VIEWS_CASE)/$$kind.log 2>&1; echo $$? > $(VIEWS_CASE)/$$kind.status; \
	  grep '^views:' $(VIEWS_CASE)/$$kind.log; \
	done
	@[ "$$(cat $(VIEWS_CASE)/good.status)" = 0 ] || { echo "views-fails: the stand-in run was refused"; exit 1; }
	@[ "$$(cat $(VIEWS_CASE)/bare.status)" != 0 ] || { echo "views-fails: an abstract without antenna values passed"; exit 1; }
	@grep -q '^views: FAIL, .*input pins carry no ANTENNAGATEAREA' $(VIEWS_CASE)/bare.log || \
	  { echo "views-fails: the bare abstract failed for another reason"; exit 1; }
	@echo "views-fails: the bare abstract failed as expected"

# Sign-off of every level from this checkout, the partition first, then the
# project's own checks. Every step runs, and the target fails if any failed.
signoff-station: station-views
	signoff run signoff/spc_station.toml --out build/signoff/spc_station -j 8

signoff-top: station-views top-final
	signoff run signoff/spc_top.toml --out build/signoff/spc_top -j 8

signoff:
	status=0; \
	$(MAKE) signoff-station || status=1; \
	$(MAKE) signoff-top || status=1; \
	$(MAKE) views-files || status=1; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) own-checks-fails || status=1; \
	$(MAKE) checks || status=1; \
	$(MAKE) top-check || status=1; \
	$(MAKE) top-check-fails || status=1; \
	$(MAKE) views-fails || status=1; \
	$(MAKE) eco-tree-fails || status=1; \
	exit $$status

# ------------------------------------------------------------------
# ECO tree
# ------------------------------------------------------------------
# A copy of commit ECO_BASE in build/eco/tree, with eco/*.patch applied
# in name order, each as a commit of the copy's own history. The copy is
# taken from git, so uncommitted edits never reach it.

ECO_BASE    ?= HEAD
ECO_TREE    ?= build/eco/tree
ECO_PATCHES ?= $(sort $(wildcard eco/*.patch))
ECO_GIT      = git -C $(ECO_TREE) -c user.name=eco -c user.email=eco@localhost

.PHONY: eco-tree eco-tree-fails

eco-tree:
	@rm -rf $(ECO_TREE) && mkdir -p $(ECO_TREE)
	@git archive $(ECO_BASE) | tar -x -C $(ECO_TREE)
	@$(ECO_GIT) init -q && $(ECO_GIT) add -A && $(ECO_GIT) commit -q -m "base $$(git rev-parse --short $(ECO_BASE))"
	@for patch in $(ECO_PATCHES); do \
	  $(ECO_GIT) apply --index $(abspath $$patch) || { echo "eco-tree: FAIL, $$patch does not apply"; exit 1; }; \
	  $(ECO_GIT) commit -q -m "$$(basename $$patch)"; \
	  echo "eco-tree: applied $$patch"; \
	done
	@if [ -z "$(strip $(ECO_PATCHES))" ] && [ "$$($(ECO_GIT) rev-parse 'HEAD^{tree}')" != "$$(git rev-parse '$(ECO_BASE)^{tree}')" ]; then \
	  echo "eco-tree: FAIL, the copy differs from $(ECO_BASE)"; exit 1; \
	fi
	@echo "eco-tree: $(ECO_TREE) is $$(git rev-parse --short $(ECO_BASE)) with $(words $(ECO_PATCHES)) patches"

# A patch that applies, then one whose context is gone, which must stop the tree
eco-tree-fails:
	@mkdir -p build/eco
	@$(MAKE) --no-print-directory eco-tree ECO_TREE=build/eco/case_good ECO_PATCHES=tests/cases/eco_good.patch \
	  > build/eco/case_good.log 2>&1 || { cat build/eco/case_good.log; echo "eco-tree-fails: a good patch was refused"; exit 1; }
	@if $(MAKE) --no-print-directory eco-tree ECO_TREE=build/eco/case_stale \
	    ECO_PATCHES="tests/cases/eco_good.patch tests/cases/eco_stale.patch" > build/eco/case_stale.log 2>&1; then \
	  cat build/eco/case_stale.log; echo "eco-tree-fails: a stale patch was applied"; exit 1; \
	fi
	@grep -q '^eco-tree: FAIL, tests/cases/eco_stale.patch does not apply' build/eco/case_stale.log || \
	  { cat build/eco/case_stale.log; echo "eco-tree-fails: the tree failed for another reason"; exit 1; }
	@grep -E '^(eco-tree|error)' build/eco/case_stale.log
	@echo "eco-tree-fails: the stale patch stopped the tree as expected"

-include flow/station.mk
-include flow/top.mk
-include flow/checks.mk
-include flow/own_checks.mk
