source $::env(PROJECT_ROOT)/flow/r4/hold_repair.tcl
source $::env(PROJECT_ROOT)/flow/cts_post.tcl
