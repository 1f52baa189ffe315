FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_DIR)/..)

# design
export DESIGN_NAME = marialite_ts
export PLATFORM = ihp-sg13g2
export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_ROOT)/design.json"))["files"]))'))
export SDC_FILE = $(PROJECT_ROOT)/constraints/func.sdc

# memories
export SRAM_NAME = RM_IHPSG13_2P_512x32_c2_bm_bist
export SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM_NAME).lef
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_TYP_LIBS)
export CORNERS = slow fast

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8696
export SYNTH_REPEATABLE_BUILD = 1

# floorplan
export DIE_WIDTH = 1980
export DIE_HEIGHT = 2260
export NOTCH_WIDTH = 700
export NOTCH_HEIGHT = 1100
export CORE_MARGIN = 10
export SRAM_X = 1060
export SRAM_EDGE_GAP = 35
export SRAM_CHANNEL = 100
export SRAM_HALO = 10
export CHANNEL_BLOCKAGE = 0
export TARGET_UTILIZATION = 52
export UTILIZATION_TOLERANCE = 5

# scan
export SCAN_CHAINS = 12

# power grid
export GRID_TOPMETAL1_PITCH = 75.6
export GRID_METAL5_PITCH = 20.0

# placement
export PLACE_DENSITY = 0.60
# Metal1 carries only the cells' own pins and the rails.
export SIGNAL_LAYERS = Metal2 Metal5
export PLACE_REPAIR_PASSES = 5
