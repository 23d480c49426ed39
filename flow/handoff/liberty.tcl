# Timing model of lundy_btr at one corner

# write_timing_model counts an input's driving cell into every arc, and the top brings its own driver,
# so the board driver of the ports SDC is left out here.
proc set_driving_cell {args} {}

source [file join [file dirname [info script]] load.tcl]

write_timing_model -library_name lundy_btr_$::env(HANDOFF_CORNER) -cell_name lundy_btr $::env(HANDOFF_OUT)
