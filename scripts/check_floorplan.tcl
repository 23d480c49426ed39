# Floorplan, scan and constraint targets of a placed lundy_btr database
# openroad -exit scripts/check_floorplan.tcl with CHECK_ODB (placed), CHECK_SYNTH_ODB (1_synth.odb),
# CHECK_SDC (one mode's SDC) and CHECK_CONFIG (the flow's config.mk). Any miss exits 1.

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL: $message"
}

foreach name {CHECK_ODB CHECK_SYNTH_ODB CHECK_SDC CHECK_CONFIG} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "FAIL: $name is not set or names no file"
    exit 1
  }
}

# Synthesized area, from a session of its own
set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $::env(CHECK_SYNTH_ODB)
set synth_block [[$synth_db getChip] getBlock]
set dbu [$synth_block getDbUnitsPerMicron]
set synth_area 0.0
foreach inst [$synth_block getInsts] {
  set master [$inst getMaster]
  set synth_area [expr {$synth_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
odb::dbDatabase_destroy $synth_db

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Outline: L with outer aspect 1.6, northeast notch of 40% of the width and 45% of the height
set points {}
set polygon_points [[$block getDieAreaPolygon] getPoints]
for {set index 0} {$index < [$polygon_points size]} {incr index} {
  set point [$polygon_points get $index]
  lappend points [list [um [$point getX]] [um [$point getY]]]
}
if {[llength $points] > 1 && [lindex $points 0] eq [lindex $points end]} {
  set points [lrange $points 0 end-1]
}
set die_box [$block getDieArea]
set width [um [$die_box xMax]]
set height [um [$die_box yMax]]
set notch_x $width
set notch_y $height
foreach point $points {
  lassign $point x y
  if {$x > 0 && $x < $width} {
    set notch_x $x
  }
  if {$y > 0 && $y < $height} {
    set notch_y $y
  }
}
if {[llength $points] != 6 || $notch_x == $width || $notch_y == $height} {
  fail "die is not an L with six corners: $points"
}
proc within {value target tolerance} {
  return [expr {abs($value - $target) <= $tolerance * $target}]
}
if {![within [expr {$width / $height}] 1.6 0.01]} {
  fail [format "outer aspect %.3f, not 1.6" [expr {$width / $height}]]
}
if {![within [expr {($width - $notch_x) / $width}] 0.40 0.02]} {
  fail [format "notch is %.3f of the width, not 0.40" [expr {($width - $notch_x) / $width}]]
}
if {![within [expr {($height - $notch_y) / $height}] 0.45 0.02]} {
  fail [format "notch is %.3f of the height, not 0.45" [expr {($height - $notch_y) / $height}]]
}

# Utilization of the L core by the synthesized cells and the macros
set core_box [$block getCoreArea]
set margin [um [$core_box xMin]]
set core_l_area [expr {($width - 2 * $margin) * ($height - 2 * $margin) - ($width - $notch_x) * ($height - $notch_y)}]
set utilization [expr {$synth_area / $core_l_area}]
puts [format "Utilization at synthesis: %.1f%% of %.0f um2" [expr {100 * $utilization}] $core_l_area]
if {$utilization < 0.52 || $utilization > 0.54} {
  fail [format "utilization %.1f%%, not 53%%" [expr {100 * $utilization}]]
}

# Macros: placed, R0 or MY, inside the L, apart
proc inside_l {box} {
  global width height notch_x notch_y
  lassign $box xl yl xh yh
  if {$xl < 0 || $yl < 0 || $xh > $width || $yh > $height} {
    return 0
  }
  return [expr {!($xh > $notch_x && $yh > $notch_y)}]
}
proc box_of {object} {
  set box [$object getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
proc overlap {a b} {
  lassign $a axl ayl axh ayh
  lassign $b bxl byl bxh byh
  return [expr {$axl < $bxh && $bxl < $axh && $ayl < $byh && $byl < $ayh}]
}
set macros {}
set pll ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  if {[[$inst getMaster] getName] eq "lundy_pll"} {
    set pll $inst
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro [$inst getName] is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    fail "macro [$inst getName] is [$inst getOrient]; only R0 and MY are allowed"
  }
  if {![inside_l [box_of $inst]]} {
    fail "macro [$inst getName] lies outside the L"
  }
}
set macro_count [llength $macros]
for {set i 0} {$i < $macro_count} {incr i} {
  for {set j [expr {$i + 1}]} {$j < $macro_count} {incr j} {
    if {[overlap [box_of [lindex $macros $i]] [box_of [lindex $macros $j]]]} {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}
if {$macro_count != 23} {
  fail "$macro_count macros, not 22 SRAMs and the PLL"
}

# PLL keep-out: no cells, a hard blockage, and no routing on M1-M7 but the M5 pin lanes
if {$pll eq ""} {
  fail "no PLL instance"
} else {
  lassign [box_of $pll] pll_xl pll_yl pll_xh pll_yh
  set keepout [list [expr {max(0, $pll_xl - 5)}] [expr {max(0, $pll_yl - 5)}] \
    [expr {min($width, $pll_xh + 5)}] [expr {$pll_yh + 5}]]
  set ring [list [expr {$pll_xl - 4.9}] [expr {$pll_yl - 4.9}] [expr {$pll_xh + 4.9}] [expr {$pll_yh + 4.9}]]
  foreach inst [$block getInsts] {
    if {$inst ne $pll && [$inst isPlaced] && [overlap [box_of $inst] $ring]} {
      fail "[$inst getName] lies in the PLL keep-out"
    }
  }
  set blocked 0
  foreach blockage [$block getBlockages] {
    lassign [box_of $blockage] xl yl xh yh
    if {$xl <= [lindex $keepout 0] && $yl <= [lindex $keepout 1] && $xh >= [lindex $keepout 2] && $yh >= [lindex $keepout 3]} {
      set blocked 1
    }
  }
  if {!$blocked} {
    fail "no placement blockage covers the PLL keep-out"
  }
  # M6 stays open over the PLL's pin strip (its top 0.432 um), so there the parts below and above it count
  lassign $keepout keepout_xl keepout_yl keepout_xh keepout_yh
  lassign [box_of $pll] pll_xl pll_yl pll_xh pll_yh
  set strip_yl [expr {$pll_yh - 0.432}]
  set parts {}
  foreach layer_name {M1 M2 M3 M4 M7} {
    lappend parts $layer_name $keepout
  }
  lappend parts M6 [list $keepout_xl $keepout_yl $keepout_xh $strip_yl] M6 [list $keepout_xl $pll_yh $keepout_xh $keepout_yh]
  foreach {layer_name part} $parts {
    set covered 0
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[[$box getTechLayer] getName] ne $layer_name} {
        continue
      }
      lassign [box_of $obstruction] xl yl xh yh
      if {$xl <= [lindex $part 0] + 0.001 && $yl <= [lindex $part 1] + 0.001 && $xh >= [lindex $part 2] - 0.001 && $yh >= [lindex $part 3] - 0.001} {
        set covered 1
      }
    }
    if {!$covered} {
      fail "no routing obstruction on $layer_name covers the PLL keep-out"
    }
  }

  # Signal wires over the keep-out are judged shape by shape in scripts/check_targets (keepout_wiring)
}

# Pins: each group on its edge and layers
proc pin_side {bterm} {
  global width height notch_x notch_y
  set bpin [lindex [$bterm getBPins] 0]
  if {$bpin eq ""} {
    return [list none none]
  }
  set box [lindex [$bpin getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set xl [um [$box xMin]]
  set yl [um [$box yMin]]
  set xh [um [$box xMax]]
  set yh [um [$box yMax]]
  if {$xl <= 0.001} {
    return [list west $layer]
  }
  if {$yl <= 0.001} {
    return [list south $layer]
  }
  if {abs($xh - $notch_x) <= 0.001 && $yl >= $notch_y} {
    return [list notch_west $layer]
  }
  if {abs($yh - $notch_y) <= 0.001 && $xl >= $notch_x} {
    return [list notch_south $layer]
  }
  return [list elsewhere $layer]
}
set pin_rules {
  {re_*} {notch_west notch_south}
  {rd_* desc_*} {west}
  {ahb_* frame_* hclk pll_ref_clk core_clk_out core_rst_n test_clk test_mode scan_en scan_in* scan_out*} {south}
}
set layer_rules {west {M4 M6} notch_west {M4 M6} south {M5 M7} notch_south {M5 M7}}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set expected {}
  foreach {patterns sides} $pin_rules {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set expected $sides
      }
    }
  }
  lassign [pin_side $bterm] side layer
  if {$expected eq ""} {
    fail "port $name belongs to no pin group"
  } elseif {$side ni $expected} {
    fail "port $name is on the $side edge, not $expected"
  } elseif {$layer ni [dict get $layer_rules $side]} {
    fail "port $name is on $layer, not [dict get $layer_rules $side]"
  }
}

# Routing layers: signals on M1-M7
set config [read [open $::env(CHECK_CONFIG)]]
if {![regexp -line {^export MAX_ROUTING_LAYER\s*=\s*(\S+)} $config -> max_layer] || $max_layer ne "M7"} {
  fail "the flow's MAX_ROUTING_LAYER is not M7"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > 7} {
      fail "signal net [$net getName] uses [$layer getName]"
      break
    }
  }
}

# Supplies: every supply pin on a supply net, VDDA on the PLL alone
# Cells added since the grid (port buffers, repair) join by the design's own connection rules, as in the flow.
global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    } elseif {[$net getName] eq "VDDA" && $inst ne $pll} {
      fail "[$inst getName] draws from VDDA"
    }
  }
}
foreach name {VDD VSS VDDA} {
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getSWires]] == 0} {
    fail "supply net $name has no grid"
  }
}

# Scan chains: 16, each inside one clock tree, none ending on a synchronizer's first stage
proc clock_sources {net} {
  global clock_source_cache
  set name [$net getName]
  if {[info exists clock_source_cache($name)]} {
    return $clock_source_cache($name)
  }
  set clock_source_cache($name) {}
  set sources {}
  foreach bterm [$net getBTerms] {
    lappend sources [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    if {[[$driver getMaster] isBlock]} {
      lappend sources [[$driver getMaster] getName]
      continue
    }
    set inputs [$driver getITerms]
    if {[$driver findITerm CLK] ne "NULL"} {
      set inputs [list [$driver findITerm CLK]]
    }
    foreach input $inputs {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend sources {*}[clock_sources [$input getNet]]
      }
    }
  }
  set clock_source_cache($name) [lsort -unique $sources]
  return $clock_source_cache($name)
}
proc domain_of {inst} {
  set sources [clock_sources [[$inst findITerm CLK] getNet]]
  if {"lundy_pll" in $sources} {
    return core
  }
  if {"hclk" in $sources} {
    return hclk
  }
  return none
}
# Scan inputs and ports that a net reaches, through the buffers and inverters that repair adds
proc scan_sinks {net} {
  set sinks {}
  set ports {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach bterm [$current getBTerms] {
      lappend ports [$bterm getName]
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[regexp {^SDF} $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend sinks $load
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$load getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return [list $sinks $ports]
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[regexp {^SDF} [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set chained 0
for {set index 0} {$index < 16} {incr index} {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL" || [$scan_in getNet] eq "NULL"} {
    fail "chain $index has no scan ports"
    continue
  }
  set net [$scan_in getNet]
  set domains {}
  set last ""
  set length 0
  while {1} {
    lassign [scan_sinks $net] sinks ports
    if {"scan_out\[$index\]" in $ports} {
      break
    }
    if {[llength $sinks] != 1 || $length > 100000} {
      fail "chain $index breaks after $length flops"
      break
    }
    set next [lindex $sinks 0]
    lappend domains [domain_of $next]
    set last $next
    incr length
    set net [[$next findITerm QN] getNet]
    if {$net eq "NULL"} {
      fail "chain $index breaks at [$next getName]"
      break
    }
  }
  incr chained $length
  set domains [lsort -unique $domains]
  if {$length == 0} {
    fail "chain $index is empty"
  } elseif {[llength $domains] != 1 || $domains eq "none"} {
    fail "chain $index spans the clock domains $domains"
  } elseif {[regexp {stage1_q} [$last getName]]} {
    fail "chain $index ends on the synchronizer first stage [$last getName]"
  }
  puts "Scan chain $index: $length flops, $domains"
}
if {$chained != $scan_flops} {
  fail "$chained of $scan_flops scan flops are on a chain"
}

# Constraints: every object query matches, no endpoint is unconstrained
foreach command {get_ports get_pins get_cells get_clocks get_lib_cells get_nets} {
  rename ::$command ::checked_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [uplevel 1 [list ::checked_COMMAND {*}$args]]
    if {![llength $found]} {
      fail "COMMAND $args matches nothing"
    }
    return $found
  }]
}
foreach lib [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,RVT,SLVT}_SS_nldm_2{11120,20122,20123}.lib*] {
  read_liberty $lib
}
foreach name {fakeram_256x128 fakeram7_256x32 fakeregfile_128x64} {
  read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/$name.lib
}
read_liberty [file join [file dirname [info script]] .. views lundy_pll_ss.lib]
if {[catch {read_sdc $::env(CHECK_SDC)} message]} {
  fail "the SDC stops: $message"
}
set report [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] check_floorplan_[pid].txt]
check_setup -verbose -unconstrained_endpoints -no_clock > $report
set text [read [open $report]]
file delete $report
# The forwarded clock is no data endpoint
set functional [regexp {func} [file tail $::env(CHECK_SDC)]]
set listed 0
set unconstrained {}
foreach line [split $text "\n"] {
  if {[regexp {Warning: There (is|are) \d+ (unconstrained endpoint|unclocked register)} $line -> verb what]} {
    set listed 1
    set kind $what
    continue
  }
  if {$listed && [regexp {^\s+(\S+)$} $line -> endpoint]} {
    if {$endpoint eq "core_clk_out"} {
      continue
    }
    lappend unconstrained "$kind $endpoint"
  } else {
    set listed 0
  }
}
# OpenSTA passes no clock edge through an ICG whose SE is held at 1, so in shift mode every gated register
# would read as unclocked here; signoff times them itself. Endpoints are judged in the functional mode.
if {[llength $unconstrained] && $functional} {
  fail "[llength $unconstrained] unconstrained endpoints or unclocked registers in [file tail $::env(CHECK_SDC)], such as [lrange $unconstrained 0 9]"
}

if {[llength $failures]} {
  puts "check_floorplan: [llength $failures] failures"
  exit 1
}
puts "check_floorplan: pass"
exit 0
