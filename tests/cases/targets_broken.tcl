# Deliberately broken database for check_targets: SLVT past its share and a cell in the PLL keep-out
read_db $::env(BROKEN_INPUT)
set block [ord::get_db_block]
set db [ord::get_db]

# SLVT on 40% of the standard cells, by swapping LVT and RVT cells for their SLVT twins
set cells {}
set slvt 0
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  lappend cells $inst
  if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
    incr slvt
  }
}
set wanted [expr {int(0.40 * [llength $cells])}]
foreach inst $cells {
  if {$slvt >= $wanted} {
    break
  }
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} [[$inst getMaster] getName] -> stem]} {
    continue
  }
  set twin [$db findMaster ${stem}SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr slvt
  }
}

# A cell 2 um west of the PLL, inside its ring
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lundy_pll"} {
    set pll_box [$inst getBBox]
  }
}
set dbu [$block getDbUnitsPerMicron]
foreach inst $cells {
  if {[$inst isPlaced] && [$inst getPlacementStatus] ne "FIRM"} {
    $inst setLocation [expr {[$pll_box xMin] - 2 * $dbu}] [expr {[$pll_box yMin] + 2 * $dbu}]
    break
  }
}

write_db $::env(BROKEN_OUTPUT)
