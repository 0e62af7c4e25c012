# waterfall-tdm: bench, flow and sign-off
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

CONFIG  := signoff/waterfall_tdm.toml
BUILD   := build
THREADS ?= 8

.PHONY: all bench mutants coverage early ci ci-own-checks signoff release power-budget clean window-depth-count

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

# The routed design after its timing ECO, from a clean checkout through GDS; then
# two branches side by side, since the update reads only the release's routed
# database: (1) every sign-off check on the release, the project's own checks and
# the release's views; (2) the late kit update on the frozen release database,
# its sign-off, the withdrawn-cell check and its views. Each branch writes its log
# to build/signoff/{release,eco}.log, printed at the end. All of them run before
# the target fails.
# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the figures.
SIGNOFF_ARGS ?=
signoff: flow-eco
	mkdir -p $(BUILD)/signoff
	status=0; \
	( s=0; \
	  signoff run $(CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/full || s=1; \
	  $(MAKE) --no-print-directory -k own-checks own-cases || s=1; \
	  $(MAKE) --no-print-directory views views-check views-cases VIEWS_LEVEL=release || s=1; \
	  exit $$s ) > $(BUILD)/signoff/release.log 2>&1 & release=$$!; \
	( s=0; \
	  $(MAKE) --no-print-directory -f eco/kit.mk flow-update || s=1; \
	  $(MAKE) --no-print-directory -f eco/kit.mk signoff-update SIGNOFF_ARGS="$(SIGNOFF_ARGS)" || s=1; \
	  $(MAKE) --no-print-directory views views-check VIEWS_LEVEL=eco || s=1; \
	  $(MAKE) --no-print-directory -f eco/kit.mk kit-cases || s=1; \
	  exit $$s ) > $(BUILD)/signoff/eco.log 2>&1 & eco=$$!; \
	wait $$release || status=1; \
	echo "== release level (build/signoff/release.log)"; cat $(BUILD)/signoff/release.log; \
	wait $$eco || status=1; \
	echo "== kit-update level (build/signoff/eco.log)"; cat $(BUILD)/signoff/eco.log; \
	exit $$status

# Release sign-off of both levels on what make signoff built. signoff takes
# --release and --record only in separate runs, so the record comes first from
# make signoff SIGNOFF_ARGS=--record, and this run compares with it.
release:
	mkdir -p $(BUILD)/signoff
	status=0; \
	signoff run $(CONFIG) -j 7 --release --out $(BUILD)/signoff/release_full \
	  > $(BUILD)/signoff/release_full.log 2>&1 & release=$$!; \
	$(MAKE) --no-print-directory -f eco/kit.mk signoff-update SIGNOFF_ARGS=--release UPDATE_SIGNOFF_THREADS=7 \
	  UPDATE_SIGNOFF_OUT=$(BUILD)/signoff/eco_release \
	  > $(BUILD)/signoff/release_eco.log 2>&1 & eco=$$!; \
	wait $$release || status=1; cat $(BUILD)/signoff/release_full.log; \
	wait $$eco || status=1; cat $(BUILD)/signoff/release_eco.log; \
	exit $$status

# Power budget of both levels from sign-off's power tables of make signoff (or, with
# BUDGET_RUNS="release_full eco_release", of make release). The clock-net loads
# come from a run of our own on the same database and parasitics.
BUDGET_RUNS ?= full eco_full
power-budget:
	mkdir -p $(BUILD)/power
	for run in $(BUDGET_RUNS); do \
	  dir=$(BUILD)/signoff/$$run; kit=; \
	  case $$run in eco*) kit=$(abspath $(BUILD))/kit;; esac; \
	  POWER_DB=$$dir/layout/final.odb POWER_PARASITICS=$$dir/parasitics/typ_1p20V_25C.spef POWER_KIT=$$kit \
	    POWER_ACTIVITY=$$dir/activity/activity.tcl POWER_REPORT=$(BUILD)/power/$$run.tsv \
	    openroad -no_init -threads 4 -exit -log $(BUILD)/power/$$run.log scripts/flow_power.tcl || exit 1; \
	  python3 scripts/power_budget.py $$dir/power/instances.tsv --groups $$dir/power/clocks.log \
	    --clock-nets $(BUILD)/power/$$run.tsv.clock_nets --netlist $$dir/layout/final.v \
	    --activity $$dir/activity/activity.tcl --bench $$dir/activity/run.log \
	    --rst $(BUILD)/power/$$run.rst | tee $(BUILD)/power/$$run.txt || exit 1; \
	done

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
