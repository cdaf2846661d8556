export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/cts_pre.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/cts_post.tcl
export FLOW_FUNC_SDC = $(PROJECT_ROOT)/constraints/astern_cms.func.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
	-root_buf BUFx12f_ASAP7_75t_L -max_skew 30 -latency_as_skew
