# Flow targets, included by the top Makefile

FLOW_CONFIG := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))config.mk)
FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_VARIANT ?= base
FLOW_RESULTS = $(FLOW_ROOT)/build/flow/results/ihp-sg13g2/waterfall_tdm/$(FLOW_VARIANT)
FLOW_REPORTS = $(FLOW_ROOT)/build/flow/reports/ihp-sg13g2/waterfall_tdm/$(FLOW_VARIANT)
FLOW_LOGS = $(FLOW_ROOT)/build/flow/logs/ihp-sg13g2/waterfall_tdm/$(FLOW_VARIANT)
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_CONFIG) FLOW_VARIANT=$(FLOW_VARIANT)
FLOW_OPENROAD = openroad -no_init -threads 4 -exit

# Thread counts, fixed because detailed routing repeats only at the same count.
# Routing and the release's timing ECO run alone on the machine's 15 cores.
ROUTE_THREADS := 14
ECO_THREADS := 14

# Database after global placement, for CI and the early sign-off run
PLACED_ODB = build/flow/results/ihp-sg13g2/waterfall_tdm/$(FLOW_VARIANT)/3_3_place_gp.odb

.PHONY: flow-synth flow-floorplan flow-place flow-cts flow-grt flow-route flow-final flow-ci check-floorplan \
  flow-image flow-clock-report flow-stage-report flow-eco flow-eco-timing flow-route-image \
  flow-routed flow-ocv-loss flow-power rtl-activity flow-gate-report \
  flow-exception-endpoints

flow-synth:
	$(ORFS) synth

flow-floorplan:
	$(ORFS) floorplan

flow-place:
	$(ORFS) place
	cd $(FLOW_ROOT) && FLOW_RESULTS=$(FLOW_RESULTS) FLOW_REPORTS=$(FLOW_REPORTS) \
	  $(FLOW_OPENROAD) -log $(FLOW_LOGS)/3_place_report.log scripts/flow_place_report.tcl
	cd $(FLOW_ROOT) && PLACED_DB=$(FLOW_RESULTS)/3_place.odb \
	  $(FLOW_OPENROAD) -log $(FLOW_LOGS)/3_place_floorplan.log scripts/check_floorplan.tcl

flow-cts:
	$(ORFS) cts
	$(MAKE) --no-print-directory flow-clock-report CLOCK_STAGE=4_cts
	$(MAKE) --no-print-directory flow-stage-report STAGE=4_cts STAGE_PARASITICS=placement

flow-grt:
	$(ORFS) grt
	$(MAKE) --no-print-directory flow-stage-report STAGE=5_1_grt STAGE_PARASITICS=global

# Detailed routing and the final stage take ROUTE_THREADS, the stages before them 4
flow-route:
	$(ORFS) grt
	$(ORFS) NUM_CORES=$(ROUTE_THREADS) route

# The routed database with ORFS's report, without GDS, which the ECO writes later
flow-routed:
	$(ORFS) grt
	$(ORFS) NUM_CORES=$(ROUTE_THREADS) $(FLOW_LOGS)/6_report.log
	$(MAKE) --no-print-directory flow-clock-report CLOCK_STAGE=6_final CLOCK_SPEF=$(FLOW_RESULTS)/6_final.spef
	$(MAKE) --no-print-directory flow-stage-report STAGE=6_final STAGE_PARASITICS=$(FLOW_RESULTS)/6_final.spef

flow-final: flow-routed
	$(ORFS) NUM_CORES=$(ROUTE_THREADS) finish

# Timing ECO on the routed base variant, written as variant eco and finished by ORFS
# once its timing rounds are over
ECO_RESULTS = $(FLOW_ROOT)/build/flow/results/ihp-sg13g2/waterfall_tdm/eco
ECO_REPORTS = $(FLOW_ROOT)/build/flow/reports/ihp-sg13g2/waterfall_tdm/eco
ECO_LOGS = $(FLOW_ROOT)/build/flow/logs/ihp-sg13g2/waterfall_tdm/eco
ECO_PARASITICS = $(FLOW_ROOT)/build/signoff/base_parasitics
flow-eco: flow-routed
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	cd $(FLOW_ROOT) && signoff run signoff/waterfall_tdm.toml -D variant=base --only parasitics -j 4 --out $(ECO_PARASITICS)
	cd $(FLOW_ROOT) && ECO_BASE=$(FLOW_RESULTS) ECO_PARASITICS=$(ECO_PARASITICS)/parasitics ECO_RESULTS=$(ECO_RESULTS) \
	  ECO_SETUP_MARGIN=0.40 ECO_HOLD_MARGIN=0.08 ROUTE_ACCESS_NETS=$(ECO_RESULTS)/access_nets.txt \
	  flow/route_again.sh openroad -no_init -threads $(ECO_THREADS) -exit -log $(ECO_LOGS)/6_0_eco.log flow/eco.tcl
	cp $(FLOW_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(MAKE) --no-print-directory flow-eco-timing

# Timing rounds of the ECO, each against sign-off's parasitics of the last routed
# result (see flow/eco_timing.tcl), until one finds 0.40 ns of setup at slow, the
# margin kept for the kit update, and 0.03 ns of hold at fast. Repair aims a little
# above that, since routing the changed nets takes some of it back. The kit is the
# installed one, and buf_1 stays out as in the first pass.
ECO_TIMING_PARASITICS = $(FLOW_ROOT)/build/signoff/eco_parasitics
ECO_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
flow-eco-timing:
	cp $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_final.odb
	cd $(FLOW_ROOT) && TIMING_LIBERTY=$(ECO_PLATFORM)/lib TIMING_SETRC=$(ECO_PLATFORM)/setRC.tcl \
	  TIMING_DONT_USE=sg13g2_buf_1 TIMING_DB=$(ECO_RESULTS)/6_final.odb TIMING_RESULTS=$(ECO_RESULTS) \
	  TIMING_SETUP_MARGIN=0.43 TIMING_HOLD_MARGIN=0.08 TIMING_SETUP_TARGET=0.40 TIMING_HOLD_TARGET=0.03 \
	  TIMING_ROUTE_THREADS=$(ECO_THREADS) TIMING_THREADS=$(ECO_THREADS) \
	  flow/timing_rounds.sh 4 $(ECO_LOGS)/6_0_eco_timing $(ECO_TIMING_PARASITICS) \
	    signoff/waterfall_tdm.toml -D variant=eco
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_CONFIG) FLOW_VARIANT=eco NUM_CORES=$(ECO_THREADS) do-6_report do-gds
	$(MAKE) --no-print-directory flow-clock-report FLOW_VARIANT=eco CLOCK_STAGE=6_final CLOCK_SPEF=$(ECO_RESULTS)/6_final.spef
	$(MAKE) --no-print-directory flow-stage-report FLOW_VARIANT=eco STAGE=6_final STAGE_PARASITICS=$(ECO_RESULTS)/6_final.spef

# Setup slack at slow by path class with and without the on-chip variation derates,
# on a stage's database (placement parasitics unless OCV_SPEF is given)
OCV_STAGE ?= 4_cts
OCV_SPEF ?=
OCV_OUT = $(FLOW_REPORTS)/$(OCV_STAGE)_ocv
flow-ocv-loss:
	mkdir -p $(OCV_OUT)
	cd $(FLOW_ROOT) && for derate in 0 1; do \
	  COST_DB=$(FLOW_RESULTS)/$(OCV_STAGE).odb COST_SPEF=$(OCV_SPEF) COST_DERATE=$$derate COST_REPORT=$(OCV_OUT)/derate_$$derate.txt \
	    openroad -no_init -threads 1 -exit -log $(OCV_OUT)/derate_$$derate.log eco/update_cost.tcl || exit 1; \
	done
	cd $(FLOW_ROOT) && python3 eco/update_cost.py $(OCV_OUT)/derate_0.txt $(OCV_OUT)/derate_1.txt \
	  --labels "without OCV" "with OCV" | tee $(OCV_OUT)/ocv_loss.md

# Workload power at typical of a stage's database. It is an estimate: the pin
# activities come from an earlier sign-off run's workload simulation, matched by
# name, and the timer propagates them to cells that the run did not have.
POWER_STAGE ?= 4_cts
POWER_PARASITICS ?= placement
POWER_ACTIVITY ?= $(FLOW_ROOT)/build/signoff/full/activity/activity.tcl
flow-power:
	cd $(FLOW_ROOT) && POWER_DB=$(FLOW_RESULTS)/$(POWER_STAGE).odb POWER_PARASITICS=$(POWER_PARASITICS) \
	  POWER_ACTIVITY=$(POWER_ACTIVITY) POWER_REPORT=$(FLOW_REPORTS)/$(POWER_STAGE)_power.tsv \
	  $(FLOW_OPENROAD) -log $(FLOW_LOGS)/$(POWER_STAGE)_power.log scripts/flow_power.tcl

# Pin activities of the workload run on the working tree's RTL, named as the stage's
# netlist names its registers, clock gates and ports, for a netlist that no sign-off
# run has simulated: make rtl-activity flow-power POWER_ACTIVITY=build/power/rtl_activity.tcl
RTL_ACTIVITY = $(FLOW_ROOT)/build/power/rtl_activity.tcl
rtl-activity:
	cd $(FLOW_ROOT) && scripts/rtl_activity.sh $(FLOW_RESULTS)/$(POWER_STAGE).odb $(RTL_ACTIVITY)

# Routing picture of the final GDS for the run records
flow-route-image:
	$(PYTHON_EXE) $(FLOW_ROOT)/scripts/flow_route_image.py $(ECO_RESULTS)/6_final.gds $(ECO_REPORTS)/6_final_routing.png 1200

# Insertion delay, port register skew and SRAM clock lead of a stage's database
CLOCK_STAGE ?= 4_cts
CLOCK_SPEF ?=
CLOCK_KIT ?=
flow-clock-report:
	cd $(FLOW_ROOT) && CLOCK_DB=$(FLOW_RESULTS)/$(CLOCK_STAGE).odb CLOCK_SDC=constraints/waterfall_tdm.sdc \
	  CLOCK_REPORT=$(FLOW_REPORTS)/$(CLOCK_STAGE)_clock.rpt CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_KIT=$(CLOCK_KIT) \
	  $(FLOW_OPENROAD) -log $(FLOW_LOGS)/$(CLOCK_STAGE)_clock.log scripts/flow_clock_report.tcl

# Clock figures per gate group and the delay cells by their ends, of a stage's
# database. GATE_UPDATED_SETRC adds the enable slack with the kit update's
# capacitance (placement parasitics only; make -f eco/kit.mk kit-update writes it).
GATE_STAGE ?= 4_cts
GATE_SPEF ?=
GATE_UPDATED_SETRC ?=
flow-gate-report:
	cd $(FLOW_ROOT) && GATE_DB=$(FLOW_RESULTS)/$(GATE_STAGE).odb GATE_REPORT=$(FLOW_REPORTS)/$(GATE_STAGE)_gates.tsv \
	  GATE_SPEF=$(GATE_SPEF) GATE_UPDATED_SETRC=$(GATE_UPDATED_SETRC) \
	  $(FLOW_OPENROAD) -log $(FLOW_LOGS)/$(GATE_STAGE)_gates.log scripts/flow_gate_report.tcl
	cd $(FLOW_ROOT) && python3 scripts/flow_gate_summary.py $(FLOW_REPORTS)/$(GATE_STAGE)_gates.tsv \
	  | tee $(FLOW_REPORTS)/$(GATE_STAGE)_gates.txt

# Endpoints under each timing exception of one mode, as sign-off counts them, on a
# stage's database
EXCEPTION_STAGE ?= 6_final
EXCEPTION_MODE ?= shift
flow-exception-endpoints:
	cd $(FLOW_ROOT) && EXCEPTION_DB=$(FLOW_RESULTS)/$(EXCEPTION_STAGE).odb EXCEPTION_SDC=constraints/$(EXCEPTION_MODE).sdc \
	  EXCEPTION_REPORT=$(FLOW_REPORTS)/$(EXCEPTION_STAGE)_exceptions_$(EXCEPTION_MODE).txt \
	  openroad -no_init -threads 2 -exit -log $(FLOW_LOGS)/$(EXCEPTION_STAGE)_exceptions_$(EXCEPTION_MODE).log \
	  scripts/flow_exception_endpoints.tcl

# Slow setup, fast hold and size of a stage's database with the tree's clocks
STAGE ?= 4_cts
STAGE_PARASITICS ?= placement
flow-stage-report:
	cd $(FLOW_ROOT) && STAGE_DB=$(FLOW_RESULTS)/$(STAGE).odb STAGE_NAME=$(STAGE) STAGE_REPORTS=$(FLOW_REPORTS) \
	  STAGE_PARASITICS=$(STAGE_PARASITICS) \
	  $(FLOW_OPENROAD) -log $(FLOW_LOGS)/$(STAGE)_stage.log scripts/flow_stage_report.tcl

flow-ci:
	$(ORFS) $(FLOW_RESULTS)/3_3_place_gp.odb
	cd $(FLOW_ROOT) && scripts/flow_ci_check.sh $(FLOW_RESULTS)/3_3_place_gp.odb $(FLOW_LOGS)

check-floorplan: $(PLACED_ODB)
	cd $(FLOW_ROOT) && PLACED_DB=$(PLACED_ODB) $(FLOW_OPENROAD) scripts/check_floorplan.tcl

# Placement picture for the run records
flow-image:
	cd $(FLOW_ROOT) && IMAGE_DB=$(FLOW_RESULTS)/3_place.odb IMAGE_SHAPES=$(FLOW_REPORTS)/3_place.shapes \
	  $(FLOW_OPENROAD) scripts/flow_image.tcl
	$(PYTHON_EXE) $(FLOW_ROOT)/scripts/flow_image.py $(FLOW_REPORTS)/3_place.shapes $(FLOW_REPORTS)/3_place.png 1200 placement
