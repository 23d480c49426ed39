# Final report
export PRE_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/final_report_pre.tcl

# The GDS merge reads this as one regular expression, so the empty views are alternatives of it
export GDS_ALLOW_EMPTY = fake.*|lundy_pll
