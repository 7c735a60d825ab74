# ------------------------------------------------------------------
# Makefile : Rapakivi-SPC build, checks and hand-off views
# ------------------------------------------------------------------
SHELL := /bin/bash
export TMPDIR := /tmp

.PHONY: all ci test signoff views clean-signoff

all: views

# landing checks (the README's test command)
ci:
	bash scripts/ci.sh

# testbench on the RTL through the sign-off tool
test:
	signoff run signoff/spc_top.toml --only lock,design,bench --out build/signoff/test -j 8

-include flow/station.mk
-include flow/top.mk
-include flow/checks.mk
