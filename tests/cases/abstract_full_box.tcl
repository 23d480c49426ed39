# Broken abstract for make handoff-lef-check-broken: tclsh abstract_full_box.tcl GOOD_LEF BROKEN_LEF
# Planted faults: every obstruction is the full bounding box, as the stock write_abstract_lef gives it, and
# the pin re_data[7] is left out.

lassign $argv good_lef broken_lef
set input [open $good_lef]
set output [open $broken_lef w]
set size ""
set in_obs 0
set skip_pin 0
while {[gets $input line] >= 0} {
  set words [string trim $line]
  if {[regexp {^SIZE (\S+) BY (\S+) ;} $words -> width height]} {
    set size "RECT 0 0 $width $height ;"
  }
  if {$words eq {PIN re_data[7]}} {
    set skip_pin 1
  }
  if {$skip_pin} {
    if {$words eq {END re_data[7]}} {
      set skip_pin 0
    }
    continue
  }
  if {$words eq "OBS"} {
    set in_obs 1
  } elseif {$in_obs && $words eq "END"} {
    set in_obs 0
  } elseif {$in_obs && [string match "LAYER *" $words]} {
    puts $output $line
    puts $output "     $size"
    continue
  } elseif {$in_obs && [string match "RECT *" $words]} {
    continue
  }
  puts $output $line
}
close $input
close $output
