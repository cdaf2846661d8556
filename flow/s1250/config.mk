include flow/config.mk

# synthesis
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/s1250/synth/astern_cms.v
export CORE_CLK_PERIOD = 800
