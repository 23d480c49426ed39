# Deliberately broken database for check_targets: a signal wire over the PLL keep-out
read_db $::env(BROKEN_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lundy_pll"} {
    set pll_box [$inst getBBox]
  }
}

# An M4 wire of a signal net across the ring, 1 um above the PLL
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" && [llength [$net getITerms]] >= 2} {
    break
  }
}
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[ord::get_db_tech] findLayer M4] ROUTED
set y [expr {[$pll_box yMax] + $dbu}]
$encoder addPoint [expr {[$pll_box xMin] - 6 * $dbu}] $y
$encoder addPoint [expr {[$pll_box xMin] + 6 * $dbu}] $y
$encoder end

write_db $::env(BROKEN_OUTPUT)
