# Clock tree
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/cts_pre.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0

# Hold in the test modes, a session for each mode and corner (make run); the routed database's ECO
# runs the same way with RUN_SCRIPT given on the command line
RUN_SCRIPT ?= $(PROJECT_ROOT)/flow/mode_hold.tcl
export RUN_SCRIPT
export RUN_LOG_NAME_STEM = $(basename $(notdir $(RUN_SCRIPT)))
export LUNDY_SHIFT_SDC = $(PROJECT_ROOT)/constraints/lundy_btr_shift.sdc
export LUNDY_CAPTURE_SDC = $(PROJECT_ROOT)/constraints/lundy_btr_capture.sdc

# Latency balance of the core tree (cts_balance.tcl)
export LUNDY_BALANCE_CELL = BUFx2_ASAP7_75t_L
export LUNDY_ROOT_BUFFER = BUFx24_ASAP7_75t_L
export LUNDY_BALANCE_PERCENTILE = 100
export LUNDY_BALANCE_STEP_SLOW = 30
export LUNDY_BALANCE_STEP_FAST = 18
export LUNDY_SRAM_CLOCK_OFFSET = 60
# Size of the SRAMs' own clock gates, which drive the macro clock pins (cts_post.tcl)
export LUNDY_SRAM_GATE_CELL = ICGx5_ASAP7_75t_L
# Leaf buffer sizes, smallest first, and their slew limit at SS in ps (clock_leaf_size.tcl)
export LUNDY_LEAF_SIZES = BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
export LUNDY_LEAF_SLEW = 45
# Span between the repeaters that feed a top-level clock gate from the root, in um (cts_balance.tcl)
export LUNDY_GATE_FEED_SPAN = 60
# Routing layers for the global route that the leaf sizes and the balance read (cts_post.tcl)
export LUNDY_ROUTING_LAYERS = $(MIN_ROUTING_LAYER)-$(MAX_ROUTING_LAYER)
export LUNDY_CLOCK_ROUTING_LAYERS = $(MIN_CLK_ROUTING_LAYER)-$(MAX_ROUTING_LAYER)
