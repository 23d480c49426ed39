# Routes two PLL pins out through the keep-out's lanes: check_pll_access.tcl
# Environment: PLL_LEF, the abstract to try, and LANE_HALF, the lane's half width in nm.

read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $::env(PLL_LEF)
read_liberty views/lundy_pll_tt.lib
read_verilog tests/cases/pll_access/top.v
link_design top

initialize_floorplan -die_area {0 0 60 60} -core_area {1 1 59 59} -site asap7sc7p5t
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl
place_macro -macro_name u_pll -location {9.984 2.16} -orientation R0

# Keep-out as flow/macros.tcl draws it: M4 and M7 closed, M6 open over the pin strip only, M5 lanes
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set pll [$block findInst u_pll]
set pll_box [$pll getBBox]
set ring 5000
set box_xl [expr {[$pll_box xMin] - $ring}]
set box_xh [expr {[$pll_box xMax] + $ring}]
set box_yh [expr {[$pll_box yMax] + $ring}]
set strip [expr {[$pll_box yMax] - 432}]
foreach layer_name {M4 M7} {
  odb::dbObstruction_create $block [$tech findLayer $layer_name] $box_xl 0 $box_xh $box_yh
}
set m6 [$tech findLayer M6]
odb::dbObstruction_create $block $m6 $box_xl 0 $box_xh $strip
odb::dbObstruction_create $block $m6 $box_xl [$pll_box yMax] $box_xh $box_yh
set m5 [$tech findLayer M5]
odb::dbObstruction_create $block $m5 $box_xl 0 $box_xh $strip
set edges [list $box_xl]
foreach iterm [$pll getITerms] {
  if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
    continue
  }
  set pin_box [$iterm getBBox]
  set centre [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  lappend centres $centre
}
foreach centre [lsort -integer $centres] {
  lappend edges [expr {$centre - $::env(LANE_HALF)}] [expr {$centre + $::env(LANE_HALF)}]
}
lappend edges $box_xh
foreach {west east} $edges {
  odb::dbObstruction_create $block $m5 $west $strip $east $box_yh
}

# Ports on the north edge above the two pins, so the routes must run up the lanes
place_pin -pin_name p_ref_clk -layer M5 -location {12.012 59.9} -pin_size {0.024 0.2}
place_pin -pin_name p_reset -layer M5 -location {14.412 59.9} -pin_size {0.024 0.2}
set_routing_layers -signal M2-M7
set_thread_count 4
global_route
detailed_route -output_drc $::env(DRC_REPORT)
puts "PLL ROUTED"
