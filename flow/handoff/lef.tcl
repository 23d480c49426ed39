# Abstract LEF of lundy_btr

read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

# Outline
# The die is an L with the notch at the northeast corner. The flow keeps the L as the die polygon, with the
# bounding box as the die area.
set die [$block getDieArea]
set width [$die xMax]
set height [$die yMax]
set corners {}
set points [[$block getDieAreaPolygon] getPoints]
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  lappend corners [list [$point x] [$point y]]
}
# The polygon may repeat its first corner at the end
if {[lindex $corners 0] eq [lindex $corners end]} {
  set corners [lrange $corners 0 end-1]
}
if {[$die xMin] != 0 || [$die yMin] != 0 || [llength $corners] != 6} {
  error "the die is not an L with its origin at 0 0: [llength $corners] corners, [$die xMin] [$die yMin]"
}
# The notch's inner corner is the one corner that lies off the bounding box
set notch_x ""
foreach corner $corners {
  lassign $corner x y
  if {$x > 0 && $x < $width && $y > 0 && $y < $height} {
    set notch_x $x
    set notch_y $y
  }
}
if {$notch_x eq "" || [lsearch -exact $corners [list $width $height]] >= 0} {
  error "the die polygon has no notch at the northeast corner: $corners"
}
puts "Outline [um $width] x [um $height] um, notch from ([um $notch_x], [um $notch_y]) to the northeast corner"

# Notch contents
# Nothing of the block may lie in the notch, so every instance and every routing layer is checked against it.
set intruders 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMax] > $notch_x && [$box yMax] > $notch_y} {
    puts "ERROR: [$inst getName] lies in the notch"
    incr intruders
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMax] > $notch_x && [$box yMax] > $notch_y} {
        puts "ERROR: pin [$bterm getName] lies in the notch"
        incr intruders
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box xMax] > $notch_x && [$box yMax] > $notch_y} {
        puts "ERROR: a special wire of [$net getName] lies in the notch"
        incr intruders
      }
    }
  }
}
# Signal wires are not walked here. The router kept out of the notch because the floorplan obstructs it on
# every routing layer, so that obstruction is required.
set obstructed {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= $notch_x && [$box yMin] <= $notch_y && [$box xMax] >= $width && [$box yMax] >= $height} {
    lappend obstructed [[$box getTechLayer] getName]
  }
}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getName] ni $obstructed} {
    puts "ERROR: the notch is not obstructed on [$layer getName] in the database"
    incr intruders
  }
}
if {$intruders > 0} {
  error "$intruders shapes or gaps in the notch"
}

# Abstract
set stock_lef $::env(HANDOFF_OUT).stock
write_abstract_lef -bloat_occupied_layers $stock_lef

# Obstructions
# write_abstract_lef obstructs each occupied layer over the whole bounding box, notch included. Every such
# rectangle is replaced by the two that make up the L: the full-width south part and the west part beside
# the notch.
set l_rects [list \
  "RECT 0 0 [um $width] [um $notch_y] ;" \
  "RECT 0 [um $notch_y] [um $notch_x] [um $height] ;"]
set input [open $stock_lef]
set output [open $::env(HANDOFF_OUT) w]
set in_obs 0
set layers 0
while {[gets $input line] >= 0} {
  set words [string trim $line]
  if {$words eq "OBS"} {
    set in_obs 1
  } elseif {$in_obs && $words eq "END"} {
    set in_obs 0
  } elseif {$in_obs && [string match "RECT *" $words]} {
    set corners [lmap value [lrange $words 1 4] {expr {round($value * $dbu)}}]
    if {$corners ne [list 0 0 $width $height]} {
      error "unexpected obstruction in $stock_lef: $words"
    }
    foreach rect $l_rects {
      puts $output "     $rect"
    }
    incr layers
    continue
  } elseif {$in_obs && [string match "POLYGON *" $words]} {
    error "unexpected obstruction in $stock_lef: $words"
  }
  puts $output $line
}
close $input
close $output
file delete $stock_lef
puts "Obstructions: $layers layers cut to the L"
if {$layers == 0} {
  error "write_abstract_lef gave no obstructions"
}

# Check inputs
# The read-back check compares the abstract with these, which come from the database, not from the LEF.
set check_dir [file join [file dirname $::env(HANDOFF_OUT)] check]
file mkdir $check_dir
set ports [open [file join $check_dir lundy_btr_ports.tcl] w]
puts $ports "# Ports of [$block getName] in $::env(HANDOFF_ODB): name, direction, use, shapes in um"
puts $ports "set lundy_btr_ports {}"
foreach bterm [$block getBTerms] {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
  }
  puts $ports [list lappend lundy_btr_ports [list [$bterm getName] [$bterm getIoType] [$bterm getSigType] $shapes]]
}
close $ports

# The neighbour's placeholder fills the notch exactly and obstructs every layer that the block obstructs
set neighbour [open [file join $check_dir fft_neighbour.lef] w]
puts $neighbour "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $neighbour "MACRO fft_neighbour\n  CLASS BLOCK ;\n  FOREIGN fft_neighbour 0 0 ;\n  ORIGIN 0 0 ;"
puts $neighbour "  SIZE [um [expr {$width - $notch_x}]] BY [um [expr {$height - $notch_y}]] ;\n  OBS"
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    puts $neighbour "    LAYER [$layer getName] ;\n      RECT 0 0 [um [expr {$width - $notch_x}]] [um [expr {$height - $notch_y}]] ;"
  }
}
puts $neighbour "  END\nEND fft_neighbour\n\nEND LIBRARY"
close $neighbour
set origin [open [file join $check_dir fft_neighbour_origin.tcl] w]
puts $origin [list set neighbour_origin [list [um $notch_x] [um $notch_y]]]
close $origin
