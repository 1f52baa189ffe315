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
# The outline gives 52% starting utilization over the L with the scan
# netlist (904,252 um2 of cells and 1,205,201 um2 of SRAM).
export DIE_WIDTH = 2080
export DIE_HEIGHT = 2370
export NOTCH_WIDTH = 700
export NOTCH_HEIGHT = 1100
export CORE_MARGIN = 10
export SRAM_X = 1110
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

# scan stitching
export SCAN_CORE_CHAINS = 8
export SCAN_CORE_STRIP = 30
export SCAN_LANE_STRIP = 15

# spare cells
# A triangular lattice of 240 um reaches every point within 139 um. Moved
# onto the rows, its sites leave gaps in the strips beside the memory
# column, which further sites close.
export SPARE_PITCH = 240
export SPARE_REACH = 150
export SPARE_SAMPLE = 20

# clock tree
# The kit's fanout limit of 8 holds on clock nets too, so leaf clusters
# take eight sinks at most.
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
# Clock gates are clustered as tightly as flops, because the tree builder
# otherwise groups them across the die and delays every gated register.
export CTS_MACRO_CLUSTER_SIZE = 8
export CTS_MACRO_CLUSTER_DIAMETER = 100
# Buffers dominate the delay of a clock wire here, so the longest spacing
# that the kit's flow serves gives the shortest tree.
export CTS_BUF_DISTANCE = 200
export CTS_BUF_LIST = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CTS_ROOT_BUF = sg13g2_buf_16
export SETUP_SLACK_MARGIN = 0.0
export HOLD_SLACK_MARGIN = 0.05
export CTS_REPAIR_PASSES = 10

# routing
export ROUTE_LAYER_ADJUSTMENTS = Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15
export ANTENNA_CELL = sg13g2_antennanp
export ANTENNA_ITERATIONS = 5
export ANTENNA_RATIO_MARGIN = 10
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
# Repair at global route keeps slew and capacitance this many percent under
# their limits. On release 1.0's database, a tenth of the nets longer than
# 400 um came out of detailed routing with 1.8 to 1.95 times the wire
# capacitance of their global-route estimate (runs/r17_route_estimate.rst),
# and a weak driver on such a net then breaks the slew limit.
export GRT_REPAIR_MARGIN = 40

# decap
# Release 1.0 drew 52.3 mW at the typical corner (run r09), a switched
# capacitance of 316 pF a core cycle at 1.2 V and 115 MHz. The target is
# ten times that. A fifth of the free row area stays as fill, for the
# repair buffers and diodes after routing.
export DECAP_TABLE = $(FLOW_DIR)/decap_cap.txt
export DECAP_CELLS = sg13g2_decap_8 sg13g2_decap_4
export DECAP_TARGET_PF = 3156
export DECAP_RESERVE = 20
export DECAP_NEAR = 20
export DECAP_FIRST_SHARE = 50
export DECAP_BIN = 20
# A cell that a repair after routing adds or resizes takes the place of
# the decap cells within this distance (um) in its row and the rows beside.
export DECAP_YIELD = 10
export ROUTE_END_ITERATION = 64

# repair after routing
# Extraction reads long nets at up to 1.8 times the global-route estimate,
# and sign-off's slow corner adds 12% to that, hence the margins.
export ROUTE_REPAIR_MARGIN = 20
export ROUTE_REPAIR_SETUP_MARGIN = 0.2
# Routing the repaired nets again took 36 ps of hold at the fast corner
# (+0.052 ns repaired, +0.016 ns extracted), so hold aims at 0.1 ns here.
export ROUTE_REPAIR_HOLD_MARGIN = 0.1
# Core clock leaves whose earliest flop leads the latest flop by more than
# this, in the extracted slow corner, get a buffer ahead of them.
export ROUTE_LEAF_WINDOW = 0.42

# ECO on the repaired database
export ECO_MARGIN = 10
# After the electrical fixes, drivers on paths under this setup slack are
# sized up in place (no buffers), on the same margined parasitics.
export ECO_SETUP_MARGIN = 0.05
