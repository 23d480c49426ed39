# Board side of every port, shared by both modes (ps, fF)

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only and the PLL is a model, so they get twice the margin.
set typical_only_cells [get_lib_cells {*/fakeram* */fakeregfile* */lundy_pll}]
set_timing_derate -early 0.90 -cell_delay $typical_only_cells
set_timing_derate -late 1.10 -cell_delay $typical_only_cells

# Port budgets are measured from the mean register arrival of each clock
source /opt/signoff/sdc.tcl
