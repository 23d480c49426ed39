# PLL supplies, after pdngen
# The mesh's M9 VDD and VSS straps already cross the PLL; they get vias onto its M8 bars of the same net.
# VDDA gets two M9 straps of its own in the widest gaps between them, vias onto the VDDA bars, and block
# pins on those straps for its two bumps. VDDA touches nothing else.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]

set pll ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lundy_pll"} {
    set pll $inst
  }
}
set pll_box [$pll getBBox]
lassign [$pll getLocation] pll_x pll_y

# PLL bars by net, in block coordinates (the PLL is placed R0)
set ::pll_bars {}
foreach mterm [[$pll getMaster] getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] eq $m8} {
        lappend ::pll_bars [list [$mterm getName] [expr {$pll_x + [$box xMin]}] [expr {$pll_y + [$box yMin]}] \
          [expr {$pll_x + [$box xMax]}] [expr {$pll_y + [$box yMax]}]]
      }
    }
  }
}

# Mesh straps over the PLL, and an M8-M9 via of the mesh
set straps {}
set mesh_via ""
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getBlockVia]
        if {$mesh_via eq "" && $via ne "NULL" && [$via getBottomLayer] eq $m8 && [$via getTopLayer] eq $m9} {
          set mesh_via $via
        }
        continue
      }
      if {[$sbox getTechLayer] ne $m9} {
        continue
      }
      if {[$sbox xMax] > [$pll_box xMin] && [$sbox xMin] < [$pll_box xMax] && [$sbox yMin] < [$pll_box yMax]} {
        lappend straps [list $net_name [$sbox xMin] [$sbox xMax] $swire]
      }
    }
  }
}
if {$mesh_via eq "" || ![$mesh_via hasParams]} {
  error "No generated M8-M9 via in the mesh to copy"
}

# The mesh's vias are as wide as its straps, and the PLL's bars are 1.6 um tall, so the drops use a copy
# with as many cuts as fit 1.6 um
set params [$mesh_via getViaParams]
set drop_size [expr {round(1.6 * $dbu)}]
set enclosure [expr {max([$params getXBottomEnclosure], [$params getYBottomEnclosure], [$params getXTopEnclosure], [$params getYTopEnclosure])}]
set cuts [expr {($drop_size - 2 * $enclosure + [$params getXCutSpacing]) / ([$params getXCutSize] + [$params getXCutSpacing])}]
$params setNumCutRows $cuts
$params setNumCutCols $cuts
set ::pll_mesh_via [odb::dbVia_create $block pll_via8_9_drop]
$::pll_mesh_via setViaGenerateRule [$mesh_via getViaGenerateRule]
$::pll_mesh_via setViaParams $params
puts "PLL supplies: drop via of $cuts x $cuts cuts, [expr {([[$::pll_mesh_via getBBox] xMax] - [[$::pll_mesh_via getBBox] xMin]) / double($dbu)}] um wide"


proc drop_vias {net_name strap_west strap_east swire} {
  set count 0
  foreach bar $::pll_bars {
    lassign $bar bar_net bar_xl bar_yl bar_xh bar_yh
    if {$bar_net ne $net_name || $strap_east <= $bar_xl || $strap_west >= $bar_xh} {
      continue
    }
    odb::dbSBox_create $swire $::pll_mesh_via [expr {($strap_west + $strap_east) / 2}] [expr {($bar_yl + $bar_yh) / 2}] STRIPE
    incr count
  }
  return $count
}

foreach strap $straps {
  lassign $strap net_name strap_west strap_east swire
  if {[drop_vias $net_name $strap_west $strap_east $swire] == 0} {
    error "The $net_name strap at [expr {$strap_west / double($dbu)}] um meets no $net_name bar"
  }
}

# VDDA straps in the two widest gaps
set clearance [expr {round(1.0 * $dbu)}]
set width [expr {round(1.6 * $dbu)}]
set edges [list [expr {[$pll_box xMin] + $clearance}]]
foreach strap [lsort -integer -index 1 $straps] {
  lappend edges [expr {[lindex $strap 1] - $clearance}] [expr {[lindex $strap 2] + $clearance}]
}
lappend edges [expr {[$pll_box xMax] - $clearance}]
set gaps {}
foreach {gap_west gap_east} $edges {
  lappend gaps [list [expr {$gap_east - $gap_west}] $gap_west $gap_east]
}
set gaps [lrange [lsort -integer -decreasing -index 0 $gaps] 0 1]
set vdda [$block findNet VDDA]
$vdda setSpecial
set vdda_wire [odb::dbSWire_create $vdda ROUTED]
set vdda_term [$block findBTerm VDDA]
if {$vdda_term eq "NULL"} {
  set vdda_term [odb::dbBTerm_create $vdda VDDA]
}
$vdda_term setSigType POWER
$vdda_term setIoType INOUT
foreach gap $gaps {
  lassign $gap size gap_west gap_east
  if {$size < $width} {
    error "No room for a VDDA strap over the PLL"
  }
  set strap_west [expr {($gap_west + $gap_east - $width) / 2}]
  set strap_east [expr {$strap_west + $width}]
  odb::dbSBox_create $vdda_wire $m9 $strap_west [$pll_box yMin] $strap_east [$pll_box yMax] STRIPE
  if {[drop_vias VDDA $strap_west $strap_east $vdda_wire] == 0} {
    error "A VDDA strap meets no VDDA bar"
  }
  set pin [odb::dbBPin_create $vdda_term]
  odb::dbBox_create $pin $m9 $strap_west [$pll_box yMin] $strap_east [$pll_box yMax]
  $pin setPlacementStatus FIRM
}
puts "PLL supplies: [llength $straps] mesh straps dropped onto the bars, VDDA straps at [lmap gap $gaps {format %.2f [expr {([lindex $gap 1] + [lindex $gap 2]) / 2.0 / $dbu}]}] um"
