include flow/config.mk

# synthesis
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/s1250/synth/astern_cms.v
export CORE_CLK_PERIOD = 800

# corners for repair
# Hold at FF lost up to 5 ps from the repair's estimate to extraction on the macro inputs, whose paths the setup
# repair at 800 ps made faster, and flat timing at the chip top takes 4 to 6 ps more (run R021).
export HOLD_SLACK_MARGIN = 15
