# waterfall-tdm: bench, flow and sign-off
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

CONFIG  := signoff/waterfall_tdm.toml
BUILD   := build
THREADS ?= 8

.PHONY: all bench mutants coverage early ci ci-own-checks signoff clean window-depth-count

all: ci

# function checks on the RTL: CI runs mutants and coverage with the bench
bench:
	signoff run $(CONFIG) -j $(THREADS) --only lock,design,bench --out $(BUILD)/signoff/bench

mutants:
	signoff run $(CONFIG) -j $(THREADS) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/mutants

coverage:
	signoff run $(CONFIG) -j $(THREADS) --only coverage --out $(BUILD)/signoff/coverage

include flow/flow.mk
include scripts/checks.mk
include scripts/views.mk

# constraints and floorplan of the placed design
early: $(PLACED_ODB)
	signoff run $(CONFIG) -j $(THREADS) --early $(PLACED_ODB) --out $(BUILD)/signoff/early

ci: mutants flow-ci early check-floorplan ci-own-checks

# own checks that need no routing, on the placed database
ci-own-checks: $(PLACED_ODB)
	$(MAKE) --no-print-directory x-check slew-guard
	$(MAKE) --no-print-directory scan-check own-cases CHECK_DB=$(PLACED_ODB)

# The routed design after its timing ECO, from a clean checkout through GDS, then
# every sign-off check and the project's own, the release's views, and then the
# late kit update on the frozen release database with its own sign-off and views.
# All of them run before the target fails.
# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the figures
SIGNOFF_ARGS ?=
signoff: flow-eco
	status=0; \
	signoff run $(CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/full || status=1; \
	$(MAKE) --no-print-directory -k own-checks own-cases || status=1; \
	$(MAKE) --no-print-directory views views-check views-cases VIEWS_LEVEL=release || status=1; \
	$(MAKE) --no-print-directory -f eco/kit.mk kit-cases flow-update || status=1; \
	$(MAKE) --no-print-directory -f eco/kit.mk signoff-update SIGNOFF_ARGS="$(SIGNOFF_ARGS)" || status=1; \
	$(MAKE) --no-print-directory views views-check VIEWS_LEVEL=eco || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)/*

# logic cells at each window depth, from the flow's synthesis
DEPTHS := 7 8 9 10
window-depth-count:
	for depth in $(DEPTHS); do \
	  $(ORFS) FLOW_VARIANT=depth$$depth VERILOG_TOP_PARAMS="WINDOW_DEPTH $$depth" synth >/dev/null; \
	  echo -n "WINDOW_DEPTH $$depth: "; \
	  python3 scripts/synth_cells.py $(FLOW_ROOT)/build/flow/reports/ihp-sg13g2/waterfall_tdm/depth$$depth/synth_stat.txt; \
	done
