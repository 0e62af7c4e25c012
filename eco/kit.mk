# Late kit update: the derived kit, the withdrawn-cell check and the ECO variant update

KIT_DIR := build/kit
KIT_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
KIT_WITHDRAWN := sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1 sg13g2_buf_1 sg13g2_inv_1

# Sign-off's parasitics read these rules, the same file as the platform's rcx_patterns.rules
KIT_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

KIT_LIBERTY := $(foreach corner,$(KIT_CORNERS),--liberty $(corner)=$(KIT_PLATFORM)/lib/sg13g2_stdcell_$(corner).lib)
KIT_SETRC := $(KIT_PLATFORM)/setRC.tcl
KIT_UPDATE = python3 eco/kit_update.py --lef $(KIT_PLATFORM)/lef/sg13g2_stdcell.lef \
  --tech-lef $(KIT_PLATFORM)/lef/sg13g2_tech.lef --config $(KIT_PLATFORM)/config.mk \
  --layers Metal2 Metal3 Metal4 Metal5 --factor 1.12 --expect $(KIT_WITHDRAWN)

# The frozen release database, and the synthesis that sign-off compares with
UPDATE_RELEASE ?= build/flow/results/ihp-sg13g2/waterfall_tdm/eco
UPDATE_SYNTHESIS ?= build/flow/results/ihp-sg13g2/waterfall_tdm/base
UPDATE_SDC = $(firstword $(wildcard $(UPDATE_RELEASE)/6_1_fill.sdc $(UPDATE_RELEASE)/6_final.sdc))

# changed: only the nets that the update touches; all: every signal net (see eco/update.tcl)
UPDATE_REROUTE ?= changed

UPDATE_RESULTS := build/flow/results/ihp-sg13g2/waterfall_tdm/update
UPDATE_LOGS := build/flow/logs/ihp-sg13g2/waterfall_tdm/update
UPDATE_REPORTS := build/flow/reports/ihp-sg13g2/waterfall_tdm/update
UPDATE_PARASITICS := build/signoff/eco_release_parasitics
UPDATE_CONFIG := signoff/waterfall_tdm_eco.toml
UPDATE_VARS = -D release=$(UPDATE_RELEASE) -D synthesis=$(UPDATE_SYNTHESIS)

SIGNOFF_ARGS ?=

.PHONY: kit-update withdrawn-check kit-cases flow-update flow-update-timing signoff-update kit-cost

kit-update: $(KIT_DIR)/withdrawn.txt

$(KIT_DIR)/withdrawn.txt: eco/kit_update.py
	$(KIT_UPDATE) $(KIT_LIBERTY) --setrc $(KIT_SETRC) --rules $(KIT_RULES) --out $(KIT_DIR)

# No withdrawn cell in the update's database and netlist
withdrawn-check: kit-update
	python3 eco/withdrawn_check.py --withdrawn $(KIT_DIR)/withdrawn.txt $(UPDATE_RESULTS)/6_final.odb $(UPDATE_RESULTS)/6_final.v

# The kit update and the withdrawn-cell check against their bad inputs
kit-cases: kit-update
	KIT_UPDATE="$(KIT_UPDATE)" KIT_LIBERTY="$(KIT_LIBERTY)" KIT_SETRC=$(KIT_SETRC) KIT_RULES=$(KIT_RULES) \
	  KIT_RELEASE=$(UPDATE_RELEASE) tests/cases/kit_cases.sh

# The update on the frozen release database, then its timing rounds, finished by
# ORFS on the updated kit. It runs beside the release's sign-off, whose -j 8 and
# these 6 threads fill the machine.
UPDATE_THREADS := 6
# Output slew above which a driver on a path below the setup margin gets a buffer
# in the update and its rounds (flow/weak_drivers.tcl)
WEAK_DRIVER_SLEW := 0.4
flow-update: kit-update $(UPDATE_RELEASE)/6_final.odb
	mkdir -p $(UPDATE_RESULTS) $(UPDATE_LOGS) $(UPDATE_REPORTS)
	signoff run $(UPDATE_CONFIG) $(UPDATE_VARS) -D results=$(UPDATE_RELEASE) --only parasitics -j 4 --out $(UPDATE_PARASITICS)
	UPDATE_BASE=$(UPDATE_RELEASE) UPDATE_KIT=$(KIT_DIR) UPDATE_PARASITICS=$(UPDATE_PARASITICS)/parasitics \
	  UPDATE_RESULTS=$(UPDATE_RESULTS) UPDATE_SETUP_MARGIN=0.2 UPDATE_HOLD_MARGIN=0.05 \
	  UPDATE_ROUTE_THREADS=$(UPDATE_THREADS) UPDATE_REROUTE=$(UPDATE_REROUTE) WEAK_DRIVER_SLEW=$(WEAK_DRIVER_SLEW) ROUTE_ACCESS_NETS=$(UPDATE_RESULTS)/access_nets.txt \
	  flow/route_again.sh openroad -no_init -threads $(UPDATE_THREADS) -exit -log $(UPDATE_LOGS)/6_0_update.log eco/update.tcl
	UPDATE_DB=$(UPDATE_RESULTS)/6_1_fill.odb UPDATE_KIT=$(KIT_DIR) \
	  openroad -no_init -threads 4 -exit -log $(UPDATE_LOGS)/6_0_update_masters.log eco/update_masters.tcl
	cp $(UPDATE_SDC) $(UPDATE_RESULTS)/6_1_fill.sdc
	$(MAKE) --no-print-directory -f eco/kit.mk flow-update-timing

# Timing rounds of the update on its own routed database, each against sign-off's
# parasitics of it with the updated rules (see flow/eco_timing.tcl), until one
# finds 0.10 ns of setup at slow and 0.02 ns of hold at fast, then ORFS's report,
# GDS and the clock report on the updated kit
UPDATE_TIMING_PARASITICS := build/signoff/eco_update_parasitics
UPDATE_MASTERS = UPDATE_DB=$(UPDATE_RESULTS)/6_1_fill.odb UPDATE_KIT=$(KIT_DIR) \
  openroad -no_init -threads 4 -exit -log $(UPDATE_LOGS)/6_0_update_timing_masters.log eco/update_masters.tcl
flow-update-timing: kit-update
	cp $(UPDATE_RESULTS)/6_1_fill.odb $(UPDATE_RESULTS)/6_final.odb
	TIMING_LIBERTY=$(KIT_DIR)/lib TIMING_SETRC=$(KIT_DIR)/setRC.tcl \
	  TIMING_DONT_USE="$$(cat $(KIT_DIR)/withdrawn.txt)" TIMING_DB=$(UPDATE_RESULTS)/6_final.odb \
	  TIMING_RESULTS=$(UPDATE_RESULTS) TIMING_SETUP_MARGIN=0.2 TIMING_HOLD_MARGIN=0.05 \
	  TIMING_SETUP_TARGET=0.10 TIMING_HOLD_TARGET=0.02 WEAK_DRIVER_SLEW=$(WEAK_DRIVER_SLEW) \
	  TIMING_ROUTE_THREADS=$(UPDATE_THREADS) TIMING_THREADS=$(UPDATE_THREADS) ROUNDS_AFTER="$(UPDATE_MASTERS)" \
	  flow/timing_rounds.sh 4 $(UPDATE_LOGS)/6_0_update_timing $(UPDATE_TIMING_PARASITICS) \
	    $(UPDATE_CONFIG) $(UPDATE_VARS) -D results=$(UPDATE_RESULTS)
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath eco/config.mk) UPDATE_KIT=$(abspath $(KIT_DIR)) \
	  FLOW_VARIANT=update NUM_CORES=$(UPDATE_THREADS) do-6_report do-gds
	$(MAKE) --no-print-directory flow-clock-report FLOW_VARIANT=update CLOCK_STAGE=6_final \
	  CLOCK_SPEF=$(abspath $(UPDATE_RESULTS))/6_final.spef CLOCK_KIT=$(abspath $(KIT_DIR))

# Sign-off of the ECO level, and the withdrawn-cell check. Both run before the target fails.
# It runs once the release's sign-off beside it is over, so it takes 8 threads.
UPDATE_SIGNOFF_OUT ?= build/signoff/eco_full
UPDATE_SIGNOFF_THREADS ?= 8
signoff-update: kit-update
	status=0; \
	signoff run $(UPDATE_CONFIG) $(UPDATE_VARS) -j $(UPDATE_SIGNOFF_THREADS) $(SIGNOFF_ARGS) --out $(UPDATE_SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory -f eco/kit.mk withdrawn-check || status=1; \
	exit $$status

# Setup slack at slow that the updated capacitance costs the release database, by path class.
# The normal rules' SPEF is the release's own sign-off run.
KIT_COST := build/kit/cost
KIT_COST_NORMAL ?= build/signoff/full/parasitics
kit-cost: kit-update $(UPDATE_RELEASE)/6_final.odb
	mkdir -p $(KIT_COST)
	signoff run $(UPDATE_CONFIG) $(UPDATE_VARS) -D results=$(UPDATE_RELEASE) --only parasitics -j 4 --out $(UPDATE_PARASITICS)
	COST_DB=$(UPDATE_RELEASE)/6_final.odb COST_SPEF=$(KIT_COST_NORMAL)/slow_1p08V_125C.spef COST_REPORT=$(KIT_COST)/normal.txt \
	  openroad -no_init -threads 1 -exit -log $(KIT_COST)/normal.log eco/update_cost.tcl
	COST_DB=$(UPDATE_RELEASE)/6_final.odb COST_SPEF=$(UPDATE_PARASITICS)/parasitics/slow_1p08V_125C.spef \
	  COST_REPORT=$(KIT_COST)/updated.txt openroad -no_init -threads 1 -exit -log $(KIT_COST)/updated.log eco/update_cost.tcl
	python3 eco/update_cost.py $(KIT_COST)/normal.txt $(KIT_COST)/updated.txt | tee $(KIT_COST)/cost.txt
