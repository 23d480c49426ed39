# Session of one corner: Liberty, database, parasitics, functional constraints

foreach file $::env(HANDOFF_LIBS) {
  read_liberty $file
}
read_db $::env(HANDOFF_ODB)

# The port budgets count from the built tree, so a database before clock tree synthesis gives no views
set tree_buffers [llength [get_cells -quiet clkbuf_*]]
if {$tree_buffers == 0} {
  error "$::env(HANDOFF_ODB) has no clock tree (no clkbuf_* cells)"
}

# Parasitics
# "placement" estimates them, for trial views of an unrouted database only.
if {$::env(HANDOFF_SPEF) eq "placement"} {
  puts "NOTE: parasitics estimated from the placement, not extracted"
  source [file join [file dirname [info script]] .. layer_rc.tcl]
}

proc read_parasitics {} {
  if {$::env(HANDOFF_SPEF) eq "placement"} {
    estimate_parasitics -placement
  } else {
    read_spef $::env(HANDOFF_SPEF)
  }
}

# They are read before the constraints, since the port budgets are measured on the annotated tree,
# and again after them, since a load set later is timed wrongly until then.
read_parasitics

# Functional mode, with scan_en held at 0 as sign-off reads it
unset -nocomplain ::env(LUNDY_SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

read_parasitics
set_propagated_clock [all_clocks]
