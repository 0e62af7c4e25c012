# Hand-off views of the frozen release and of the kit-update ECO, and their read-back check

VIEWS_LEVELS := release eco
VIEWS_LEVEL ?=
VIEWS_THREADS ?= 3
VIEWS_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_MODES := func shift

# Levels
ifeq ($(VIEWS_LEVEL),eco)
VIEWS_RESULTS ?= build/flow/results/ihp-sg13g2/waterfall_tdm/update
VIEWS_CONFIG ?= signoff/waterfall_tdm_eco.toml
VIEWS_SIGNOFF_VARS ?= -D results=$(VIEWS_RESULTS)
VIEWS_LIB_DIR ?= build/kit/lib
else
VIEWS_RESULTS ?= build/flow/results/ihp-sg13g2/waterfall_tdm/eco
VIEWS_CONFIG ?= signoff/waterfall_tdm.toml
VIEWS_SIGNOFF_VARS ?= -D variant=$(notdir $(VIEWS_RESULTS))
VIEWS_LIB_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib
endif
VIEWS_OUT = build/views/$(VIEWS_LEVEL)
VIEWS_CHECK = $(VIEWS_OUT)/check

# The kit's SRAM has a single fast view, characterized at -55 C.
VIEWS_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist
VIEWS_SRAM_slow_1p08V_125C = $(VIEWS_SRAM)_slow_1p08V_125C.lib
VIEWS_SRAM_typ_1p20V_25C = $(VIEWS_SRAM)_typ_1p20V_25C.lib
VIEWS_SRAM_fast_1p32V_m40C = $(VIEWS_SRAM)_fast_1p32V_m55C.lib
VIEWS_STDCELL = $(VIEWS_LIB_DIR)/sg13g2_stdcell_$(1).lib
VIEWS_LIBS = $(foreach corner,$(VIEWS_CORNERS),$(corner) {$(call VIEWS_STDCELL,$(corner)) $(VIEWS_SRAM_$(corner))})

VIEWS_OPENROAD = openroad -no_init -no_splash -threads $(VIEWS_THREADS) -exit
VIEWS_ENV = VIEWS_DB=$(VIEWS_RESULTS)/6_final.odb VIEWS_OUT=$(VIEWS_OUT) VIEWS_LIBS="$(VIEWS_LIBS)"
VIEWS_SPEFS = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/waterfall_tdm_$(corner).spef)
VIEWS_FILES = $(VIEWS_OUT)/waterfall_tdm.gds $(VIEWS_OUT)/waterfall_tdm.lef $(VIEWS_OUT)/waterfall_tdm.v \
  $(VIEWS_OUT)/waterfall_tdm.pg.v $(VIEWS_SPEFS) \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/waterfall_tdm_$(corner).lib) \
  $(foreach mode,$(VIEWS_MODES),$(VIEWS_OUT)/waterfall_tdm_$(mode).sdc)

.PHONY: views views-check views-cases

# Without VIEWS_LEVEL each target runs once a level
ifeq ($(VIEWS_LEVEL),)
views views-check views-cases:
	for level in $(VIEWS_LEVELS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $@ VIEWS_LEVEL=$$level || exit 1; \
	done
else

views: $(VIEWS_FILES)

$(VIEWS_OUT)/waterfall_tdm.gds: $(VIEWS_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

# Sign-off's own parasitics of this database
$(VIEWS_OUT)/signoff_parasitics/report.json: $(VIEWS_RESULTS)/6_final.odb
	mkdir -p $(VIEWS_OUT)
	signoff run $(VIEWS_CONFIG) $(VIEWS_SIGNOFF_VARS) --only parasitics -j $(VIEWS_THREADS) \
	  --out $(VIEWS_OUT)/signoff_parasitics
	python3 scripts/views_check.py source $< $@

$(VIEWS_OUT)/waterfall_tdm_%.spef: $(VIEWS_OUT)/signoff_parasitics/report.json
	cp $(VIEWS_OUT)/signoff_parasitics/parasitics/$*.spef $@

$(VIEWS_OUT)/waterfall_tdm.lef $(VIEWS_OUT)/waterfall_tdm.v $(VIEWS_OUT)/waterfall_tdm.pg.v &: \
  $(VIEWS_RESULTS)/6_final.odb scripts/views_abstract.tcl
	mkdir -p $(VIEWS_OUT)
	$(VIEWS_ENV) $(VIEWS_OPENROAD) scripts/views_abstract.tcl >$(VIEWS_OUT)/abstract.log 2>&1

# One corner to a session, so that no view takes another corner's delays
$(VIEWS_OUT)/waterfall_tdm_%.lib: $(VIEWS_OUT)/waterfall_tdm_%.spef $(VIEWS_RESULTS)/6_final.odb \
  scripts/views_model.tcl constraints/views.sdc $(VIEWS_LIB_DIR)/sg13g2_stdcell_%.lib
	$(VIEWS_ENV) VIEWS_CORNER=$* VIEWS_SPEF=$< VIEWS_MODEL=$@ \
	  $(VIEWS_OPENROAD) scripts/views_model.tcl >$(VIEWS_OUT)/model_$*.log 2>&1

$(VIEWS_OUT)/waterfall_tdm_%.sdc: $(VIEWS_SPEFS) $(VIEWS_RESULTS)/6_final.odb scripts/views_sdc.tcl \
  constraints/%.sdc constraints/waterfall_tdm.sdc
	$(VIEWS_ENV) VIEWS_MODE=$* VIEWS_SDC=$@ $(VIEWS_OPENROAD) scripts/views_sdc.tcl >$(VIEWS_OUT)/sdc_$*.log 2>&1

# Read-back: the abstract against the pin plan, each model against flat timing
views-check: $(VIEWS_FILES)
	mkdir -p $(VIEWS_CHECK)
	rm -f $(VIEWS_CHECK)/*.tsv
	status=0; \
	python3 scripts/views_check.py source $(VIEWS_RESULTS)/6_final.odb $(VIEWS_OUT)/signoff_parasitics/report.json \
	  || status=1; \
	python3 scripts/views_check.py lef $(VIEWS_OUT)/waterfall_tdm.lef $(VIEWS_OUT)/waterfall_tdm.v || status=1; \
	python3 scripts/views_check.py wrapper $(VIEWS_OUT)/waterfall_tdm.v $(VIEWS_CHECK)/wrapper.v || status=1; \
	for corner in $(VIEWS_CORNERS); do \
	  $(VIEWS_ENV) VIEWS_CORNER=$$corner VIEWS_SPEF=$(VIEWS_OUT)/waterfall_tdm_$$corner.spef \
	    VIEWS_ARCS=$(VIEWS_CHECK)/flat_$$corner.tsv VIEWS_OCV=$(VIEWS_CHECK)/ocv_$$corner.tsv \
	    $(VIEWS_OPENROAD) scripts/views_arcs.tcl >$(VIEWS_CHECK)/flat_$$corner.log 2>&1 || status=1; \
	  VIEWS_CORNER=$$corner VIEWS_MODEL=$(VIEWS_OUT)/waterfall_tdm_$$corner.lib VIEWS_WRAPPER=$(VIEWS_CHECK)/wrapper.v \
	    VIEWS_ARCS=$(VIEWS_CHECK)/model_$$corner.tsv \
	    sta -no_init -no_splash -exit scripts/views_arcs.tcl >$(VIEWS_CHECK)/model_$$corner.log 2>&1 || status=1; \
	  python3 scripts/views_check.py arcs $$corner $(VIEWS_CHECK)/flat_$$corner.tsv $(VIEWS_CHECK)/model_$$corner.tsv \
	    $(VIEWS_OUT)/waterfall_tdm_$$corner.lib $(VIEWS_OUT)/waterfall_tdm.v --ocv $(VIEWS_CHECK)/ocv_$$corner.tsv \
	    || status=1; \
	done; \
	exit $$status

# Each read-back check against its bad input
views-cases: views-check
	VIEWS_OUT=$(VIEWS_OUT) VIEWS_LIBS="$(VIEWS_LIBS)" VIEWS_DB=$(VIEWS_RESULTS)/6_final.odb \
	  VIEWS_THREADS=$(VIEWS_THREADS) tests/cases/views_cases.sh
endif
