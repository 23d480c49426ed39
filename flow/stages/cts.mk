# Clock tree
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/cts_pre.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0

# Hold under the shift constraints, in a session of its own (make run)
export RUN_SCRIPT = $(PROJECT_ROOT)/flow/shift_hold.tcl
export RUN_LOG_NAME_STEM = 4_2_shift_hold
export LUNDY_SHIFT_SDC = $(PROJECT_ROOT)/constraints/lundy_btr_shift.sdc
