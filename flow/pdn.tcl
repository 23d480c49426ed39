# Power grid: M1/M2 rails, M5/M6 straps, M8/M9 mesh, SRAM pins from M4. The PLL is joined in pdn_pll.tcl.

set block [ord::get_db_block]

set pll ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lundy_pll"} {
    set pll $inst
  }
}

# Supply nets
# VDDA reaches only the PLL and is never joined to VDD.
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
add_global_connection -net VDDA -inst_pattern "^[string map {[ \\[ ] \\] / \\/} [$pll getName]]\$" -pin_pattern {^VDDA$} -power
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDDA

# Standard-cell grid
# The M8 and M9 mesh has VDD and VSS straps of 2 um (pdngen's widest) 6.25 um apart, 12.5 um for each net.
# M8 and M9 are thin (0.4 ohm a square): with 1.6 um straps 25 um apart, the SRAM row along the south edge
# saw 3.6% of drop on VSS. pdngen cannot join M6 to M8 directly (PDN-0179, channel repair fails), so thin
# M7 straps lie under every other M9 strap to carry the via stacks.
set mesh_pitch 12.5
set mesh_width 2.0
set mesh_offset 4.0
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing [expr {$mesh_pitch / 2 - 0.544}] \
  -pitch [expr {2 * $mesh_pitch}] -offset [expr {$mesh_offset + $mesh_width / 2 - 0.272}] -nets {VDD VSS}
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] \
  -pitch $mesh_pitch -offset $mesh_offset -nets {VDD VSS}
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] \
  -pitch $mesh_pitch -offset $mesh_offset -nets {VDD VSS}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 and V7 cuts need 45 nm spacing and V8 57 nm, more than pdngen's default arrays give
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAMs: their M4 supply bars join the M5 straps that cross them
define_pdn_grid -name srams -voltage_domains CORE -macro -orient {R0 MY} -halo {2.0 2.0 2.0 2.0} \
  -cells {fakeram_256x128 fakeram7_256x32 fakeregfile_128x64}
add_pdn_connect -grid srams -layers {M4 M5}

