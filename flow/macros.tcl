# Macro placement: ring in the west part, soft buffers and survivors in the short leg, PLL in the southeast corner

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Outline, read back from the die and core
set die_box [$block getDieArea]
set width [expr {[$die_box xMax] / double($dbu)}]
set height [expr {[$die_box yMax] / double($dbu)}]
set margin [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set notch_x $width
set notch_y $height
set points [[$block getDieAreaPolygon] getPoints]
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  set x [expr {[$point getX] / double($dbu)}]
  set y [expr {[$point getY] / double($dbu)}]
  if {$x > 0 && $x < $width} {
    set notch_x $x
  }
  if {$y > 0 && $y < $height} {
    set notch_y $y
  }
}

# Macros of one kind, in the order of the index in their names
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [regexp -all -inline {\d+} [$inst getName]] [$inst getName] $inst]
    }
  }
  set sorted [lsort -dictionary -index 0 $found]
  set insts {}
  foreach entry $sorted {
    lappend insts [lindex $entry 2]
  }
  return $insts
}

# Macro pins lie on M4 at 0.048 pitch from the macro edge, so R0 copies sit on multiples of 0.048 and
# mirrored copies so that their east edge pins land on the same M5 tracks.
proc put_macro {inst x y orientation} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set master_width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set x [expr {floor($x / 0.048 + 1e-6) * 0.048}]
  if {$orientation eq "MY"} {
    set x [expr {$x - fmod($master_width - 0.024, 0.048)}]
  }
  set y [expr {floor($y / 0.048 + 1e-6) * 0.048}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}

# Symbol ring
# Two rows of eight, each row four pairs MY | channel | R0, so that two pin faces share each channel.
# Carrier c owns column c: banks 4c and 4c+1 in the north row, 4c+2 and 4c+3 in the south row.
set ring [macros_of fakeram_256x128]
set ram_width 16.72
set ram_height 84.0
set channel 12.0
set pair_width [expr {2 * $ram_width + $channel}]
set west_strip 14.0
set ring_west [expr {$margin + $west_strip}]
set ring_east [expr {$notch_x - 4.0}]
set pair_gap [expr {($ring_east - $ring_west - 4 * $pair_width) / 3.0}]
if {$pair_gap < 0} {
  error "The west part is [format %.1f [expr {$ring_east - $ring_west}]] um wide, too narrow for four ring pairs"
}
# The spine between the rows lies level with the inner corner of the L, where ingress and the detector sit
set spine 15.0
set north_row_y [expr {min($notch_y + $spine / 2, $height - $margin - $ram_height)}]
set south_row_y [expr {$north_row_y - $spine - $ram_height}]
if {$south_row_y < $margin} {
  error "The ring rows do not fit the height of the west part"
}
if {[llength $ring] != 16} {
  error "Expected 16 ring macros, found [llength $ring]"
}
for {set bank 0} {$bank < 16} {incr bank} {
  set column [expr {$bank / 4}]
  set row_y [expr {($bank % 4) < 2 ? $north_row_y : $south_row_y}]
  set pair_x [expr {$ring_west + $column * ($pair_width + $pair_gap)}]
  if {$bank % 2 == 0} {
    put_macro [lindex $ring $bank] $pair_x $row_y MY
  } else {
    put_macro [lindex $ring $bank] [expr {$pair_x + $ram_width + $channel}] $row_y R0
  }
}

# PLL, flush with the core's southeast corner
set pll [lindex [macros_of lundy_pll] 0]
set pll_width [expr {[[$pll getMaster] getWidth] / double($dbu)}]
set pll_height [expr {[[$pll getMaster] getHeight] / double($dbu)}]
set pll_x [expr {floor(($width - $margin - $pll_width) / 0.048) * 0.048}]
set pll_y [expr {ceil($margin / 0.048) * 0.048}]
put_macro $pll $pll_x $pll_y R0
set keepout 5.0

# Soft buffers and survivors
# One row on the south edge of the short leg, west of the PLL keep-out: soft buffers 0 and 1 for engine 0,
# the two survivors, soft buffers 2 and 3 for engine 1, each pair MY | channel | R0.
set soft [macros_of fakeram7_256x32]
set survivor [macros_of fakeregfile_128x64]
if {[llength $soft] != 4 || [llength $survivor] != 2} {
  error "Expected 4 soft buffers and 2 survivors, found [llength $soft] and [llength $survivor]"
}
set small_width 8.36
set small_channel 8.0
set small_gap 4.0
set leg_x [expr {$notch_x + 2.0}]
set pairs [list [lrange $soft 0 1] $survivor [lrange $soft 2 3]]
set leg_end [expr {$leg_x + 3 * (2 * $small_width + $small_channel) + 2 * $small_gap}]
if {$leg_end > $pll_x - $keepout - 2.0} {
  error "Short-leg macros end at [format %.1f $leg_end] um, inside the PLL keep-out"
}
set x $leg_x
foreach pair $pairs {
  put_macro [lindex $pair 0] $x $margin MY
  put_macro [lindex $pair 1] [expr {$x + $small_width + $small_channel}] $margin R0
  set x [expr {$x + 2 * $small_width + $small_channel + $small_gap}]
}

# PLL keep-out
# No cells on the PLL and its 5 um ring. No routing on M1-M7 there either, except the M5 lanes that
# run north into the PLL pins. A lane is 168 nm wide: M5 wants 72 nm between a wire and a wide shape,
# and the router takes obstructions as wide, so the track needs 84 nm on either side. The PLL abstract
# leaves the same gap around each pin.
set keepout_box [list [expr {$pll_x - $keepout}] [expr {max(0, $pll_y - $keepout)}] \
  [expr {min($width, $pll_x + $pll_width + $keepout)}] [expr {$pll_y + $pll_height + $keepout}]]
lassign $keepout_box box_xl box_yl box_xh box_yh
proc to_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
odb::dbBlockage_create $block [to_dbu $box_xl] [to_dbu $box_yl] [to_dbu $box_xh] [to_dbu $box_yh]

# Rows end at the keep-out, or the tap and endcap cells would land in it
foreach row [$block getRows] {
  set row_box [$row getBBox]
  if {[$row_box yMax] <= [to_dbu $box_yl] || [$row_box yMin] >= [to_dbu $box_yh] || [$row_box xMax] <= [to_dbu $box_xl]} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  lassign [$row getOrigin] row_x row_y
  set sites [expr {([to_dbu $box_xl] - $row_x) / $site_width}]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $row_x $row_y $orient HORIZONTAL $sites $site_width
  }
}

set tech [ord::get_db_tech]
foreach layer_name {M1 M2 M3 M4 M7} {
  odb::dbObstruction_create $block [$tech findLayer $layer_name] \
    [to_dbu $box_xl] [to_dbu $box_yl] [to_dbu $box_xh] [to_dbu $box_yh]
}

# The router reaches a macro pin only through a via, so M6 stays open over the PLL's pin strip, as in
# its abstract, where each M5 pin takes the via up to its landing pad.
set m6 [$tech findLayer M6]
set pin_zone_y [expr {$pll_y + $pll_height - 0.432}]
set pll_top [expr {$pll_y + $pll_height}]
odb::dbObstruction_create $block $m6 [to_dbu $box_xl] [to_dbu $box_yl] [to_dbu $box_xh] [to_dbu $pin_zone_y]
odb::dbObstruction_create $block $m6 [to_dbu $box_xl] [to_dbu $pll_top] [to_dbu $box_xh] [to_dbu $box_yh]
odb::dbObstruction_create $block $m6 [to_dbu $box_xl] [to_dbu $pin_zone_y] [to_dbu $pll_x] [to_dbu $pll_top]
odb::dbObstruction_create $block $m6 [to_dbu [expr {$pll_x + $pll_width}]] [to_dbu $pin_zone_y] [to_dbu $box_xh] [to_dbu $pll_top]

set m5 [$tech findLayer M5]
odb::dbObstruction_create $block $m5 [to_dbu $box_xl] [to_dbu $box_yl] [to_dbu $box_xh] [to_dbu $pin_zone_y]
set lane_centres {}
foreach mterm [[$pll getMaster] getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pin_box [$mterm getBBox]
  lappend lane_centres [expr {$pll_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
}
set lane_edges [list $box_xl]
foreach lane_x [lsort -real $lane_centres] {
  lappend lane_edges [expr {$lane_x - 0.084}] [expr {$lane_x + 0.084}]
}
lappend lane_edges $box_xh
foreach {lane_west lane_east} $lane_edges {
  odb::dbObstruction_create $block $m5 [to_dbu $lane_west] [to_dbu $pin_zone_y] [to_dbu $lane_east] [to_dbu $box_yh]
}

puts [format "Macros: ring pairs %.2f um apart, PLL at (%.3f, %.3f), keep-out (%.3f %.3f %.3f %.3f)" \
  $pair_gap $pll_x $pll_y {*}$keepout_box]
