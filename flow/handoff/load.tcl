# Session of one mode at one corner: Liberty, database, parasitics, constraints

foreach file $::env(HANDOFF_LIBS) {
  read_liberty $file
}
read_db $::env(HANDOFF_ODB)

# The port budgets count from the built tree, so a database before clock tree synthesis gives no views
if {[llength [get_cells -quiet clkbuf_*]] == 0} {
  error "$::env(HANDOFF_ODB) has no clock tree (no clkbuf_* cells)"
}

# Parasitics are read before the constraints, since the port budgets are measured on the annotated tree,
# and again after them, since a load set later is timed wrongly until then.
read_spef $::env(HANDOFF_SPEF)

# The mode's constraints as sign-off reads them, with scan_en held by the port, unless the session asks
# for the case on the scan flops (::handoff_scan_en_on_flops)
unset -nocomplain ::env(LUNDY_SCAN_EN_FREE) ::env(LUNDY_SCAN_EN_ON_FLOPS)
if {[info exists ::handoff_scan_en_on_flops]} {
  set ::env(LUNDY_SCAN_EN_ON_FLOPS) 1
}
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

read_spef $::env(HANDOFF_SPEF)
set_propagated_clock [all_clocks]
