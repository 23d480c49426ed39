# Constraints of one mode as read on the routed block, written out whole

source [file join [file dirname [info script]] load.tcl]

write_sdc -no_timestamp $::env(HANDOFF_OUT)

# The derates name the PLL by this corner's library (lundy_pll_ss), so they match at no other corner.
# Name the cell in any library instead.
set file [open $::env(HANDOFF_OUT)]
set constraints [read $file]
close $file
set file [open $::env(HANDOFF_OUT) w]
puts -nonewline $file [string map [list "lundy_pll_$::env(HANDOFF_CORNER)/lundy_pll" "*/lundy_pll"] $constraints]
close $file
