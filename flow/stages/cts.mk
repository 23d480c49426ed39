# Clock tree
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/cts_pre.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0

# Hold under the shift constraints, in a session of its own (make run); the routed database's ECO
# runs the same way with RUN_SCRIPT given on the command line
RUN_SCRIPT ?= $(PROJECT_ROOT)/flow/shift_hold.tcl
export RUN_SCRIPT
export RUN_LOG_NAME_STEM = $(basename $(notdir $(RUN_SCRIPT)))
export LUNDY_SHIFT_SDC = $(PROJECT_ROOT)/constraints/lundy_btr_shift.sdc
