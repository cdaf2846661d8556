include flow/config.mk

# synthesis
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/r4/synth/astern_cms.v

# floorplan
# Four rows give 3,920.6 um2 of cells with scan flops and 16 macros of 8.36 x 33.6 um (4,494.3 um2 in the LEF).
# The core at 46% is then 8,414.9 / 0.46 = 18,293 um2, or 165.65 x 110.43 um at 1.5:1, and on the site grid
# (0.054 x 0.27 um) 3,075 sites by 408 rows: 166.05 x 110.16 um, 46.00% and 1.507:1. The die keeps the base's
# margins of 1.08 and 2.16 um, 168.21 x 114.48 um or 19,256.7 um2.
# Four tiles of 8.36 + channel + 8.36 um with 2 um gaps and a 1 um macro halo at each end fit 166.05 um for a
# channel of at most 22.79 um.
export DIE_AREA = 0 0 168.21 114.48
export CORE_AREA = 1.08 2.16 167.13 112.32
export TILE_CHANNEL_WIDTH = 20.0
export HASH_BAND_DEPTH = 33.0
export NORTH_PIN_SPAN = 130.0

# corners for repair
# Hold at FF came out at 6.8 ps after extraction with a margin of 10 ps, against the 4 to 6 ps that flat timing at
# the chip top takes (run R025). The hold repair runs apart from the setup repair and keeps 60 ps of setup slack.
export HOLD_SLACK_MARGIN = 15
export HOLD_SETUP_MARGIN = 60
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/r4/cts_post.tcl
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/r4/hold_repair.tcl
