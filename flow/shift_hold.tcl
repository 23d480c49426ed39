# Hold repair under the shift constraints, on the clock-tree database
# In shift mode test_clk clocks both trees, whose latencies differ by some 300 ps, and the functional
# constraints time neither the paths between the trees nor the ports' shift paths. The repair runs in
# a session of its own, since the mean-arrival port delays cannot be replaced within one, and setup
# there has a whole test period. Its buffers land on paths that the functional mode bounds as
# crossings or does not use.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_1_cts.odb

set ::clock_tree_built 1
read_sdc $::env(LUNDY_SHIFT_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

puts "Shift mode before repair"
report_worst_slack -min
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
puts "Shift mode after repair"
report_worst_slack -min

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
write_db $::env(RESULTS_DIR)/4_1_cts.odb
