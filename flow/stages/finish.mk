# Final report
export PRE_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/final_report_pre.tcl
