# Read-back of the abstract LEF in a scratch top, with the FFT neighbour's placeholder in the notch

set check_dir $::env(HANDOFF_CHECK_DIR)
read_lef $::env(HANDOFF_TECH_LEF)
read_lef $::env(HANDOFF_LEF)
read_lef [file join $check_dir fft_neighbour.lef]
source [file join $check_dir fft_neighbour_origin.tcl]
source [file join $check_dir lundy_btr_ports.tcl]

set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}
proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

set faults 0
proc fault {text} {
  puts "FAULT $text"
  incr ::faults
}

# Scratch top
set btr_master [$db findMaster lundy_btr]
set neighbour_master [$db findMaster fft_neighbour]
if {$btr_master eq "NULL" || $neighbour_master eq "NULL"} {
  error "the LEF files hold no lundy_btr or no fft_neighbour"
}
set chip [odb::dbChip_create $db [ord::get_db_tech]]
set block [odb::dbBlock_create $chip scratch_top]
set btr [odb::dbInst_create $block $btr_master u_btr]
$btr setOrigin 0 0
$btr setPlacementStatus FIRM
set neighbour [odb::dbInst_create $block $neighbour_master u_fft]
lassign $neighbour_origin neighbour_x neighbour_y
$neighbour setOrigin [dbu $neighbour_x] [dbu $neighbour_y]
$neighbour setPlacementStatus FIRM
set btr_box [$btr getBBox]
set neighbour_box [$neighbour getBBox]
puts "lundy_btr at (0, 0), [um [$btr_box getDX]] x [um [$btr_box getDY]] um"
puts "fft_neighbour at ($neighbour_x, $neighbour_y), [um [$neighbour_box getDX]] x [um [$neighbour_box getDY]] um"

# Overlap of the interiors of two boxes, as {x0 y0 x1 y1} in dbu
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}
proc corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set neighbour_corners [corners $neighbour_box]

# Obstructions against the placeholder
set obstructions {}
foreach box [$btr_master getObstructions] {
  set layer [[$box getTechLayer] getName]
  dict lappend obstructions $layer [corners $box]
  if {[overlaps [corners $box] $neighbour_corners]} {
    fault "obstruction on $layer ([lmap value [corners $box] {um $value}]) overlaps the placeholder"
  }
}
dict for {layer boxes} $obstructions {
  puts "obstructions on $layer: [llength $boxes]"
}

# Obstructions over the L
# Every routing layer must be obstructed over the whole L, outside the notch, or the top would route
# through the block. Points on a 2 um grid stand in for the area.
set l_points {}
for {set x 1000} {$x < [$btr_box xMax]} {incr x 2000} {
  for {set y 1000} {$y < [$btr_box yMax]} {incr y 2000} {
    if {![overlaps [list $x $y [expr {$x + 1}] [expr {$y + 1}]] $neighbour_corners]} {
      lappend l_points [list $x $y]
    }
  }
}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set name [$layer getName]
  set boxes [expr {[dict exists $obstructions $name] ? [dict get $obstructions $name] : {}}]
  set open 0
  foreach point $l_points {
    lassign $point x y
    set covered 0
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      incr open
    }
  }
  if {$open > 0} {
    fault "$name leaves $open of [llength $l_points] sample points of the L unobstructed"
  }
}

# Pins against the database's ports
set expected {}
foreach port $lundy_btr_ports {
  lassign $port name direction use shapes
  dict set expected $name [list $direction $use [lsort [lmap shape $shapes {
    lassign $shape layer x0 y0 x1 y1
    list $layer [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  }]]]
}
set found {}
foreach mterm [$btr_master getMTerms] {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] {*}[corners $box]]
      if {[overlaps [corners $box] $neighbour_corners]} {
        fault "pin [$mterm getName] overlaps the placeholder"
      }
    }
  }
  dict set found [$mterm getName] [list [$mterm getIoType] [$mterm getSigType] [lsort $shapes]]
}
set matched 0
set layer_counts {}
dict for {name want} $expected {
  if {![dict exists $found $name]} {
    fault "port $name has no pin in the LEF"
    continue
  }
  set have [dict get $found $name]
  if {[lrange $have 0 1] ne [lrange $want 0 1]} {
    fault "pin $name is [lrange $have 0 1] in the LEF and [lrange $want 0 1] in the database"
  } elseif {[lindex $have 2] ne [lindex $want 2]} {
    fault "pin $name has other shapes in the LEF than in the database"
  } else {
    incr matched
    foreach shape [lindex $have 2] {
      dict incr layer_counts [lindex $want 1]/[lindex $shape 0]
    }
  }
}
dict for {name have} $found {
  if {![dict exists $expected $name]} {
    fault "pin $name is in the LEF but is no port of the database"
  }
}
puts "pins matching the database in direction, use, layer and shape: $matched of [dict size $expected]"
dict for {key count} $layer_counts {
  puts "pin shapes $key: $count"
}

if {$faults > 0} {
  puts "handoff-lef-check: FAIL ($faults faults) on $::env(HANDOFF_LEF)"
  exit 1
}
puts "handoff-lef-check: PASS on $::env(HANDOFF_LEF)"
