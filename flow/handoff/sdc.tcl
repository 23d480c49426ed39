# Constraints of one mode at one corner, written whole from a fresh sta session on the hand-off netlist,
# the corner's Liberty and the hand-off SPEF, which is how an integrator reads them.
#
# The port budgets of the mode's SDC count from the register nearest the mean clock arrival at the corner
# of the session (-reference_pin), so each corner has an SDC of its own. Written from the hand-off views,
# every object is named as the netlist names it.

suppress_msg 1212
foreach file $::env(HANDOFF_LIBS) {
  read_liberty $file
}
read_verilog $::env(HANDOFF_NETLIST)
link_design lundy_btr
# Parasitics come first: the budgets are measured on the annotated tree as the constraints are read
read_spef $::env(HANDOFF_SPEF)

# As sign-off reads the mode: the tree is built and the clocks are propagated. Sign-off times shift with
# a Liberty view of the ICG cells that passes the clock while their scan enable is held at 1, and stock
# OpenSTA does not, so the shift SDC holds the scan flops' SE pins instead of the scan_en port.
unset -nocomplain ::env(LUNDY_SCAN_EN_FREE) ::env(LUNDY_SCAN_EN_ON_FLOPS)
if {$::env(HANDOFF_MODE) eq "shift"} {
  set ::env(LUNDY_SCAN_EN_ON_FLOPS) 1
}
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

write_sdc -no_timestamp -digits 6 $::env(HANDOFF_OUT)

# The derates name the PLL by this corner's library (lundy_pll_ss), so they match at no other corner.
# Name the cell in any library instead.
set file [open $::env(HANDOFF_OUT)]
set constraints [read $file]
close $file
set file [open $::env(HANDOFF_OUT) w]
puts -nonewline $file [string map [list "lundy_pll_$::env(HANDOFF_CORNER)/lundy_pll" "*/lundy_pll"] $constraints]
close $file
