# waterfall_tdm on the updated kit, for the finishing steps of the ECO variant update

include $(dir $(lastword $(MAKEFILE_LIST)))../flow/config.mk

UPDATE_KIT ?= $(PROJECT_DIR)/build/kit

# Stock platform settings that name a withdrawn cell
include $(UPDATE_KIT)/platform.mk

# Updated cell views, layer RC and extraction rules
export SC_LEF = $(UPDATE_KIT)/lef/sg13g2_stdcell.lef
export LAYER_PARASITICS_FILE = $(UPDATE_KIT)/setRC.tcl
override export RCX_RULES = $(UPDATE_KIT)/rcx/IHP_rcx_patterns.rules
export SLOW_LIB_FILES = $(UPDATE_KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/$(SRAM_MASTER)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(UPDATE_KIT)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_DIR)/lib/$(SRAM_MASTER)_fast_1p32V_m55C.lib
export TYP_LIB_FILES = $(UPDATE_KIT)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(SRAM_DIR)/lib/$(SRAM_MASTER)_typ_1p20V_25C.lib
