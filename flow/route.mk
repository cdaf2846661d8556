export PRE_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/final_pre.tcl
export GDS_ALLOW_EMPTY = fakeregfile.*
export OR_SEED = 2
