# Deliberately tightened hold uncertainty for capture_sta: 100 ps fails the paths between the trees
set_clock_uncertainty -hold 100 [all_clocks]
