# waterfall_tdm on IHP SG13G2, OpenROAD-flow-scripts from synthesis through placement

export DESIGN_NAME = waterfall_tdm
export PLATFORM = ihp-sg13g2
export FLOW_VARIANT ?= base

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export WORK_HOME = $(PROJECT_DIR)/build/flow
export WATERFALL_FLOW_DIR = $(PROJECT_DIR)/flow

# Run control
export NUM_CORES = 4
export OR_SEED = 7

# Sources
export SYNTH_HDL_FRONTEND = slang
ifeq ($(origin VERILOG_FILES), undefined)
  export VERILOG_FILES := $(addprefix $(PROJECT_DIR)/,$(shell python3 $(PROJECT_DIR)/scripts/flow_rtl_files.py $(PROJECT_DIR)/design.json))
endif
export SDC_FILE = $(PROJECT_DIR)/constraints/waterfall_tdm.sdc
export WATERFALL_SDC = $(SDC_FILE)

# SRAM views from the kit
SRAM_MASTER = RM_IHPSG13_2P_512x32_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM_MASTER).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM_MASTER).gds

# Corners
# The kit's SRAM has a single fast view, characterized at -55 C.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/$(SRAM_MASTER)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_DIR)/lib/$(SRAM_MASTER)_fast_1p32V_m55C.lib
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(SRAM_DIR)/lib/$(SRAM_MASTER)_typ_1p20V_25C.lib

# Synthesis maps against the slow corner, where the design closes
export LIB_FILES = $(SLOW_LIB_FILES)
export ABC_CLOCK_PERIOD_IN_PS = 8316
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# Floorplan
# The core holds the SRAMs plus the synthesized standard cells at 46%, as a 3:2
# rectangle. Eight SRAMs of 685.49 x 219.77 um take 1,205,201 um2. Synthesis at
# WINDOW_DEPTH 9 gives 1,076,870 um2 of standard cells once the flops are scan
# flops and the ABC buffers are gone, and 1,076,870 / 0.46 = 2,341,022 um2. The
# core is then 3,546,223 um2, or 2,306.4 x 1,537.6 um. Width snaps to 4,805 sites
# of 0.48 um and height to 407 rows of 3.78 um (2,306.40 x 1,538.46 um, 46.0%).
# The margin of 19.20 x 18.90 um holds the core ring and keeps the rows on the
# Metal1 to Metal5 track grid.
export DIE_AREA = 0 0 2344.80 1576.26
export CORE_AREA = 19.20 18.90 2325.60 1557.36
export MAKE_TRACKS = $(WATERFALL_FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(WATERFALL_FLOW_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export POST_FLOORPLAN_TCL = $(WATERFALL_FLOW_DIR)/scan_replace.tcl
export IO_CONSTRAINTS = $(WATERFALL_FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(WATERFALL_FLOW_DIR)/macros.tcl
export TAPCELL_TCL = $(WATERFALL_FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(WATERFALL_FLOW_DIR)/pdn.tcl

# Placement
# The blockages over the SRAM columns leave about 1.77 mm2 of rows, which the
# synthesized cells fill to 58% before repair.
export PLACE_DENSITY = 0.66
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(WATERFALL_FLOW_DIR)/post_global_place.tcl
export POST_RESIZE_TCL = $(WATERFALL_FLOW_DIR)/post_resize.tcl
# Liberty allows 2.5 ns of slew, which lets repair build slow trees of small
# buffers on the scan and reset fanouts, so repair aims at 40% of it.
export SLEW_MARGIN = 60
# Sign-off's maximum RC read 405 fF on window flops that the flow had kept under
# Liberty's 300 fF, so repair keeps a fifth of the limit in hand.
export CAP_MARGIN = 20
# No repair buffers of drive 1. The release run of b83d11e missed setup by
# 0.496 ns on the packer's slot_channel select into frame_data, where placement's
# fanout repair had strung five buf_1 in series (0.49 to 0.72 ns each at slow),
# and the late kit update withdraws buf_1 in any case.
export DONT_USE_CELLS += sg13g2_buf_1

# Clock tree
# A buffer distance of 200 um gave 10 levels and 3.0 ns of insertion at slow
# against 16 levels and 3.7 ns at 100 um, with the same skew.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 200
export SKIP_CTS_REPAIR_TIMING = 1
# Gate copies and their leaves (flow/clock_trunk.tcl)
export WATERFALL_GATE_CLUSTER ?= 64
export WATERFALL_GATE_REACH ?= 450
export WATERFALL_LEAF_REACH ?= 100
export WATERFALL_ENABLE_REACH ?= 150
export WATERFALL_ENABLE_FLOOR ?= 60
export PRE_CTS_TCL = $(WATERFALL_FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(WATERFALL_FLOW_DIR)/post_cts.tcl
export WATERFALL_CTS_SETUP_MARGIN = 0.3
export HOLD_SLACK_MARGIN = 0.05

# Routing
# Plain fill only: the kit's decap cells break M1.b once they are placed after
# detailed routing.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
