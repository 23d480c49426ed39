# Bump feed points for sign-off's IR check: openroad -no_init -exit scripts/bump_sources.tcl
# BUMPS_ODB (a database with the power grid) and BUMPS_OUT (the TOML file to write) may be set.

set odb build/flow/results/asap7/lundy_btr/base/2_floorplan.odb
if {[info exists ::env(BUMPS_ODB)]} {
  set odb $::env(BUMPS_ODB)
}
set out signoff/lundy_btr.bumps.toml
if {[info exists ::env(BUMPS_OUT)]} {
  set out $::env(BUMPS_OUT)
}
if {![file exists $odb]} {
  puts "bump_sources: no database $odb"
  exit 1
}
read_db $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# M9 straps by net, as {x_centre y_min y_max x_min x_max} in um
set m9 [[ord::get_db_tech] findLayer M9]
foreach net_name {VDD VSS VDDA} {
  set straps($net_name) {}
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    puts "bump_sources: no net $net_name"
    exit 1
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [$sbox getTechLayer] ne $m9} {
        continue
      }
      set x_min [expr {[$sbox xMin] / double($dbu)}]
      set x_max [expr {[$sbox xMax] / double($dbu)}]
      lappend straps($net_name) [list [expr {($x_min + $x_max) / 2}] \
        [expr {[$sbox yMin] / double($dbu)}] [expr {[$sbox yMax] / double($dbu)}] $x_min $x_max]
    }
  }
  set straps($net_name) [lsort -real -index 0 $straps($net_name)]
  if {[llength $straps($net_name)] == 0} {
    puts "bump_sources: $net_name has no M9 strap"
    exit 1
  }
}

# Die outline, for the pads that land on the block
set outline {}
set points [[$block getDieAreaPolygon] getPoints]
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  lappend outline [expr {[$point getX] / double($dbu)}] [expr {[$point getY] / double($dbu)}]
}
set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]

proc inside_outline {x y} {
  set inside 0
  set count [expr {[llength $::outline] / 2}]
  for {set i 0; set j [expr {$count - 1}]} {$i < $count} {set j $i; incr i} {
    lassign [lrange $::outline [expr {2 * $i}] [expr {2 * $i + 1}]] xi yi
    lassign [lrange $::outline [expr {2 * $j}] [expr {2 * $j + 1}]] xj yj
    if {($yi > $y) != ($yj > $y) && $x < ($xj - $xi) * ($y - $yi) / ($yj - $yi) + $xi} {
      set inside [expr {!$inside}]
    }
  }
  return $inside
}

set pitch 50.0
set pad 16.0
set step 2.0

# VDDA pads
# One pad over each of the two VDDA straps, in the lower and upper halves of the strap, so the two
# 16 um pads clear each other although the straps are only 12.5 um apart.
set vdda_pads {}
if {[llength $straps(VDDA)] != 2} {
  puts "bump_sources: expected two VDDA straps, found [llength $straps(VDDA)]"
  exit 1
}
foreach strap $straps(VDDA) fraction {0.25 0.75} {
  lassign $strap x_centre y_min y_max
  lappend vdda_pads [list VDDA $x_centre [expr {$y_min + $fraction * ($y_max - $y_min)}]]
}

# VDD and VSS lattices
# Each net's bumps lie on a 50 um lattice, and the VSS lattice is offset from the VDD one by half a
# pitch in both directions. The VDD lattice sits 6.25 um east of the VDD straps, so that every 16 um
# pad of either net covers at least one strap of its own net (the straps of a net are 12.5 um apart). As many
# rows as fit whole pads on the die are centred on its height: with an even count each net has as many
# rows as the other, and both have a row within 40 um of the bottom edge, where the SRAMs draw most.
set x_origin [expr {[lindex $straps(VDD) 0 0] + $pitch / 8}]
set rows [expr {int(floor(($die_height - $pad) / ($pitch / 2))) + 1}]
set y_origin [expr {($die_height - ($rows - 1) * $pitch / 2) / 2}]
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set lattice_pads {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$x_origin + $column * $pitch / 2 < $die_width} {incr column} {
    if {($row + $column) % 2} {
      continue
    }
    set net_name [expr {$row % 2 ? "VSS" : "VDD"}]
    set x [expr {$x_origin + $column * $pitch / 2}]
    set y [expr {$y_origin + $row * $pitch / 2}]
    if {[inside_outline $x $y]} {
      lappend lattice_pads [list $net_name $x $y]
    }
  }
}

# Lattice sites over the PLL give way to the VDDA pads
proc overlap {first second} {
  lassign $first first_net x1 y1
  lassign $second second_net x2 y2
  return [expr {abs($x1 - $x2) < $::pad && abs($y1 - $y2) < $::pad}]
}
set pads $vdda_pads
foreach site $lattice_pads {
  set free 1
  foreach vdda $vdda_pads {
    if {[overlap $site $vdda]} {
      set free 0
    }
  }
  if {$free} {
    lappend pads $site
  }
}

# Feed points: every 2 um along each strap of the pad's net under the pad
foreach net_name {VDD VSS VDDA} {
  set sources($net_name) {}
  set pad_count($net_name) 0
}
foreach entry $pads {
  lassign $entry net_name x y
  set found 0
  foreach strap $straps($net_name) {
    lassign $strap x_centre y_min y_max x_min x_max
    if {$x_max <= $x - $pad / 2 || $x_min >= $x + $pad / 2} {
      continue
    }
    for {set k 0} {$k <= int($pad / $step)} {incr k} {
      set y_point [expr {$y - $pad / 2 + $k * $step}]
      if {$y_point < $y_min || $y_point > $y_max} {
        continue
      }
      lappend sources($net_name) [format {["M9", %.3f, %.3f]} $x_centre $y_point]
      set found 1
    }
  }
  if {$found} {
    incr pad_count($net_name)
  }
}

set file [open $out w]
puts $file "# Generated by scripts/bump_sources.tcl from the power grid of [file tail $odb]. Do not edit."
puts $file "# Bumps: VDD [set pad_count(VDD)], VSS [set pad_count(VSS)], VDDA [set pad_count(VDDA)], 16 um pads, feed points every 2 um on the M9 straps under each."
puts $file ""
puts $file "\[power.sources\]"
foreach net_name {VDD VSS VDDA} {
  if {[llength $sources($net_name)] == 0} {
    puts "bump_sources: no feed point on $net_name"
    exit 1
  }
  puts $file "$net_name = \["
  puts $file "  [join $sources($net_name) ",\n  "],"
  puts $file "\]"
}
close $file
puts "bump_sources: VDD $pad_count(VDD) pads, VSS $pad_count(VSS) pads, VDDA $pad_count(VDDA) pads, written to $out"
