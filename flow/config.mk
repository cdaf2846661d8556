export DESIGN_NAME = astern_cms
export PLATFORM = asap7
export PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# synthesis
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/flow/synth/astern_cms.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/astern_cms.func.sdc
export FLOW_SCAN_EN_FREE = 1

# libraries
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# floorplan
# Six rows give 5,806.6 um2 of cells with scan flops and 24 macros of 8.36 x 33.6 um (6,741.5 um2 in the LEF).
# The core at 46% is then 12,548.1 / 0.46 = 27,278 um2, or 202.28 x 134.85 um at 1.5:1, and on the site grid
# (0.054 x 0.27 um) 3,745 sites by 500 rows: 202.23 x 135.0 um, 45.96% and 1.498:1.
# The tile row is six tiles of 8.36 + channel + 8.36 um with 2 um gaps and a 1 um macro halo at each end,
# which fits 202.23 um for a channel of at most 14.99 um. The 14.5 um channel gives a row of 197.32 um, which
# the 46% outline holds for any cell area above about 5,440 um2. It keeps 12.5 um of placement rows between
# the halos, where one row's engine (216 um2) fills 22% of the channel.
# The north band is 135.0 - 68.16 = 66.8 um deep. Its lower 40 um is the hash band of each tile, where one
# row's hash (610 um2) fills 49%. A 36 um band was filled to 54%, too close to the placement density of 0.55.
export DIE_AREA = 0 0 204.39 139.32
export CORE_AREA = 1.08 2.16 203.31 137.16
export TILE_CHANNEL_WIDTH = 14.5
export TILE_GAP_WIDTH = 2.0
export HASH_BAND_DEPTH = 40.0
export PRE_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/dont_use.tcl
export FOOTPRINT_TCL = $(PROJECT_ROOT)/flow/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scan_swap.tcl

# macros
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(PROJECT_ROOT)/flow/regions.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1

# power grid
export PDN_TCL = $(PROJECT_ROOT)/flow/pdn.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# placement
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/spares.tcl

# scan chains
export PRE_RESIZE_TCL = $(PROJECT_ROOT)/flow/scan_chains.tcl

# corners for repair
export CORNERS = WC BC
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export HOLD_SLACK_MARGIN = 10
export SLEW_MARGIN = 10

# clock tree
include $(PROJECT_ROOT)/flow/cts.mk

# routing
include $(PROJECT_ROOT)/flow/route.mk

# run
export NUM_CORES = 8
export SKIP_REPORT_METRICS = 1
