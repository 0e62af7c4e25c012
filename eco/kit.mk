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

# The update on the frozen release database, finished by ORFS on the updated kit
flow-update: kit-update $(UPDATE_RELEASE)/6_final.odb
	mkdir -p $(UPDATE_RESULTS) $(UPDATE_LOGS) $(UPDATE_REPORTS)
	signoff run $(UPDATE_CONFIG) $(UPDATE_VARS) -D results=$(UPDATE_RELEASE) --only parasitics -j 4 --out $(UPDATE_PARASITICS)
	UPDATE_BASE=$(UPDATE_RELEASE) UPDATE_KIT=$(KIT_DIR) UPDATE_PARASITICS=$(UPDATE_PARASITICS)/parasitics \
	  UPDATE_RESULTS=$(UPDATE_RESULTS) UPDATE_SETUP_MARGIN=0.2 UPDATE_HOLD_MARGIN=0.05 UPDATE_ROUTE_THREADS=6 UPDATE_REROUTE=$(UPDATE_REROUTE) \
	  openroad -no_init -threads 4 -exit -log $(UPDATE_LOGS)/6_0_update.log eco/update.tcl
	UPDATE_DB=$(UPDATE_RESULTS)/6_1_fill.odb UPDATE_KIT=$(KIT_DIR) \
	  openroad -no_init -threads 4 -exit -log $(UPDATE_LOGS)/6_0_update_masters.log eco/update_masters.tcl
	cp $(UPDATE_SDC) $(UPDATE_RESULTS)/6_1_fill.sdc
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath eco/config.mk) UPDATE_KIT=$(abspath $(KIT_DIR)) \
	  FLOW_VARIANT=update NUM_CORES=4 do-6_report do-gds
	$(MAKE) --no-print-directory -f eco/kit.mk flow-update-timing

# The update's timing ECO on its own routed database, against sign-off's parasitics
# of it with the updated rules (see flow/eco_timing.tcl), finished by ORFS again
UPDATE_TIMING_PARASITICS := build/signoff/eco_update_parasitics
flow-update-timing: kit-update
	signoff run $(UPDATE_CONFIG) $(UPDATE_VARS) -D results=$(UPDATE_RESULTS) --only parasitics -j 4 --out $(UPDATE_TIMING_PARASITICS)
	TIMING_LIBERTY=$(KIT_DIR)/lib TIMING_SETRC=$(KIT_DIR)/setRC.tcl TIMING_RULES=$(KIT_DIR)/rcx/IHP_rcx_patterns.rules \
	  TIMING_DONT_USE="$$(cat $(KIT_DIR)/withdrawn.txt)" TIMING_DB=$(UPDATE_RESULTS)/6_final.odb \
	  TIMING_PARASITICS=$(UPDATE_TIMING_PARASITICS)/parasitics TIMING_RESULTS=$(UPDATE_RESULTS) \
	  TIMING_SETUP_MARGIN=0.2 TIMING_HOLD_MARGIN=0.05 TIMING_ROUTE_THREADS=6 \
	  openroad -no_init -threads 4 -exit -log $(UPDATE_LOGS)/6_0_update_timing.log flow/eco_timing.tcl
	UPDATE_DB=$(UPDATE_RESULTS)/6_1_fill.odb UPDATE_KIT=$(KIT_DIR) \
	  openroad -no_init -threads 4 -exit -log $(UPDATE_LOGS)/6_0_update_timing_masters.log eco/update_masters.tcl
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath eco/config.mk) UPDATE_KIT=$(abspath $(KIT_DIR)) \
	  FLOW_VARIANT=update NUM_CORES=4 do-6_report do-gds

# Sign-off of the ECO level, and the withdrawn-cell check. Both run before the target fails.
UPDATE_SIGNOFF_OUT ?= build/signoff/eco_full
signoff-update: kit-update
	status=0; \
	signoff run $(UPDATE_CONFIG) $(UPDATE_VARS) -j 4 $(SIGNOFF_ARGS) --out $(UPDATE_SIGNOFF_OUT) || status=1; \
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
