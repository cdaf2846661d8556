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
# (4,881.5 um2 of cells with scan flops + 5,617.9 um2 of macro LEF area) / 0.46 = 22,825 um2,
# so 185.03 x 123.35 um at 1.5:1, on the site grid 185.004 x 123.39 um (45.99%)
export DIE_AREA = 0 0 187.164 127.71
export CORE_AREA = 1.08 2.16 186.084 125.55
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

# run
export NUM_CORES = 8
export SKIP_REPORT_METRICS = 1
