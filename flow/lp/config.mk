include flow/config.mk

# synthesis
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/lp/synth/astern_cms.v

# corners for repair
# With the bank gates below, hold at FF came out at +9.0 ps after extraction with a margin of 10 ps, on a shift
# path between two leaves, at the edge of the 9 ps that flat timing at the chip top keeps (run R034).
export HOLD_SLACK_MARGIN = 12

# clock tree
# The root net runs from the clock pin on the west edge to the middle of the band, 100 um long, so the outer rows'
# macro clocks are taken nearer its driver, and a delay buffer that the trim's first round left in a row may be
# taken out in the second (run R033). Each bank gate drives one 25 fF macro clock pin, which an ICGx4 drives
# within the slew limit at less than half the ICGx8DC's internal power, and its longer delay takes the place of the
# trim's delay buffers.
export MACRO_CLOCK_DRIVER_TAPS = 1
export MACRO_CLOCK_DELAY_RELEASE = 1
export BANK_GATE_CELL = ICGx4_ASAP7_75t_L
