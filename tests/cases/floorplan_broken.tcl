# Deliberately broken floorplan for check_floorplan: a rotated ring macro and a cell in the PLL keep-out
read_db $::env(BROKEN_INPUT)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    break
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lundy_pll"} {
    set pll_box [$inst getBBox]
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
    $inst setLocation [expr {[$pll_box xMin] - 2000}] [$pll_box yMin]
    break
  }
}

write_db $::env(BROKEN_OUTPUT)
