# Targets of a placed or routed lundy_btr database that sign-off does not measure, run by scripts/check_targets

package require json

foreach name {TARGETS_ODB TARGETS_ODB_SHA256 TARGETS_FLOORPLAN_LOG TARGETS_FLOORPLAN_CODE TARGETS_IR_REPORT TARGETS_ALLOW_UNROUTED} {
  if {![info exists ::env($name)]} {
    puts "check_targets: FAIL: $name is not set"
    exit 2
  }
}

set statuses {}
proc item {name figure status} {
  lappend ::statuses $status
  puts [format "TARGET %-22s %-66s %s" $name $figure $status]
}

read_db $::env(TARGETS_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# Routed when every signal net with two or more terminals has wires
set unrouted 0
set signal_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  incr signal_nets
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
set routed [expr {$unrouted == 0 && $signal_nets > 0}]
puts "check_targets: $::env(TARGETS_ODB), [expr {$routed ? "routed" : "not routed"}] ($unrouted of $signal_nets signal nets have no wires)"

# SLVT share of the standard cells, without taps, fill and decaps
set counts [dict create SLVT 0 LVT 0 RVT 0 other 0]
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
    continue
  }
  incr cells
  switch -regexp -matchvar match -- [$master getName] {
    {_ASAP7_75t_SL$} { dict incr counts SLVT }
    {_ASAP7_75t_L$} { dict incr counts LVT }
    {_ASAP7_75t_R$} { dict incr counts RVT }
    default { dict incr counts other }
  }
}
if {$cells == 0} {
  item slvt_share "no standard cells" FAIL
} else {
  set share [expr {100.0 * [dict get $counts SLVT] / $cells}]
  item slvt_share [format "%.1f%% of %d cells (at most 32%%); LVT %d, RVT %d, SLVT %d, other %d" $share $cells \
    [dict get $counts LVT] [dict get $counts RVT] [dict get $counts SLVT] [dict get $counts other]] \
    [expr {$share <= 32.0 ? "PASS" : "FAIL"}]
}

# Utilization, keep-out instances and pin sides, from check_floorplan's run on this database
set stream [open $::env(TARGETS_FLOORPLAN_LOG)]
set floorplan [read $stream]
close $stream
set finished [regexp -line {^check_floorplan: (pass|\d+ failures)$} $floorplan]
set floorplan_fails [regexp -all -line -inline {^FAIL: .*$} $floorplan]
set keepout_fails {}
set pin_fails {}
set utilization_fails {}
set other_fails {}
foreach line $floorplan_fails {
  if {[regexp {lies in the PLL keep-out|no PLL instance} $line]} {
    lappend keepout_fails $line
  } elseif {[regexp {^FAIL: port \S+ (is on|belongs to)} $line]} {
    lappend pin_fails $line
  } elseif {[regexp {^FAIL: utilization} $line]} {
    lappend utilization_fails $line
  } else {
    lappend other_fails $line
  }
}
set ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr ports
  }
}
if {!$finished} {
  set stop [lindex [concat [regexp -all -line -inline {^Error: .*$} $floorplan] $floorplan_fails {{no FAIL line}}] 0]
  set reason "check_floorplan stopped (code $::env(TARGETS_FLOORPLAN_CODE)): $stop"
  item starting_utilization $reason FAIL
  item keepout_instances $reason FAIL
  item pin_sides $reason FAIL
} else {
  if {[regexp -line {^Utilization at synthesis: ([0-9.]+)% of ([0-9.]+) um2} $floorplan -> utilization core_area]} {
    set status [expr {[llength $utilization_fails] == 0 && abs($utilization - 53.0) <= 1.0 ? "PASS" : "FAIL"}]
    item starting_utilization "$utilization% of the $core_area um2 L core (53% within 1 point)" $status
  } else {
    item starting_utilization "check_floorplan gave no utilization" FAIL
  }
  set figure "[llength $keepout_fails] instances in the PLL outline and its 5 um ring"
  if {[llength $keepout_fails]} {
    append figure ", such as [string range [lindex $keepout_fails 0] 6 end]"
  }
  item keepout_instances $figure [expr {[llength $keepout_fails] ? "FAIL" : "PASS"}]
  set figure "[llength $pin_fails] of $ports ports off their edge or layer"
  if {[llength $pin_fails]} {
    append figure ", such as [string range [lindex $pin_fails 0] 6 end]"
  }
  item pin_sides $figure [expr {[llength $pin_fails] ? "FAIL" : "PASS"}]
  if {[llength $other_fails]} {
    puts "check_targets: note: check_floorplan reports [llength $other_fails] more failures of its own, such as [string range [lindex $other_fails 0] 6 end]"
  }
}

# Signal wires, vias and port pins on M1-M7 over the PLL and its 5 um ring. Only M5 shapes of a PLL net
# inside the 168 nm lane above that net's own pin are allowed, since the flow leaves exactly those lanes
# open, and M6 shapes of that net inside the PLL's pin strip (the top 0.432 um), where its pins take
# their vias.
set pll ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lundy_pll"} {
    set pll $inst
  }
}
proc overlaps {a b} {
  lassign $a axl ayl axh ayh
  lassign $b bxl byl bxh byh
  return [expr {$axl < $bxh && $bxl < $axh && $ayl < $byh && $byl < $ayh}]
}
proc within {a b} {
  lassign $a axl ayl axh ayh
  lassign $b bxl byl bxh byh
  return [expr {$axl >= $bxl && $ayl >= $byl && $axh <= $bxh && $ayh <= $byh}]
}
if {$pll eq ""} {
  item keepout_wiring "no PLL instance" FAIL
} else {
  set pll_box [$pll getBBox]
  set ring [expr {round(5.0 * $dbu)}]
  set zone [list [expr {[$pll_box xMin] - $ring}] [expr {[$pll_box yMin] - $ring}] \
    [expr {[$pll_box xMax] + $ring}] [expr {[$pll_box yMax] + $ring}]]
  set lane_half [expr {round(0.084 * $dbu)}]
  set lanes [dict create]
  foreach iterm [$pll getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin_box [$iterm getBBox]
    set centre [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        set layer [[$geometry getTechLayer] getName]
      }
    }
    dict lappend lanes [[$iterm getNet] getName] \
      [list $layer [list [expr {$centre - $lane_half}] [$pin_box yMin] [expr {$centre + $lane_half}] [[$block getDieArea] yMax]]]
    dict lappend lanes [[$iterm getNet] getName] \
      [list M6 [list [$pll_box xMin] [expr {[$pll_box yMax] - round(0.432 * $dbu)}] [$pll_box xMax] [$pll_box yMax]]]
  }
  proc allowed {net_name layer box} {
    if {![dict exists $::lanes $net_name]} {
      return 0
    }
    foreach lane [dict get $::lanes $net_name] {
      lassign $lane lane_layer lane_box
      if {$layer eq $lane_layer && [within $box $lane_box]} {
        return 1
      }
    }
    return 0
  }
  set signal_layers {M1 M2 M3 M4 M5 M6 M7}
  set offenders {}
  set wire_shapes 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          set layer [[$box getTechLayer] getName]
          set shape_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          if {$layer in $signal_layers && [overlaps $shape_box $zone] && ![allowed $name $layer $shape_box]} {
            lappend offenders "port pin of $name on $layer"
          }
        }
      }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        set shape_box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        if {![overlaps $shape_box $zone]} {
          continue
        }
        incr wire_shapes
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
          set kind "via [$via getName]"
        } else {
          set layers [list [[$shape getTechLayer] getName]]
          set kind "wire on [lindex $layers 0]"
        }
        foreach layer $layers {
          if {$layer in $signal_layers && ![allowed $name $layer $shape_box]} {
            lappend offenders [format "%s %s at (%.3f %.3f %.3f %.3f)" $name $kind \
              [um [lindex $shape_box 0]] [um [lindex $shape_box 1]] [um [lindex $shape_box 2]] [um [lindex $shape_box 3]]]
            break
          }
        }
      }
    }
  }
  foreach offender [lrange $offenders 0 19] {
    puts "check_targets: keep-out: $offender"
  }
  set figure "[llength $offenders] signal shapes over the PLL or its ring outside its pin lanes"
  if {[llength $offenders]} {
    item keepout_wiring "$figure, such as [lindex $offenders 0]" FAIL
  } elseif {!$routed} {
    item keepout_wiring "not routed, not judged ($figure so far)" "NOT JUDGED"
  } else {
    item keepout_wiring "$figure, $wire_shapes shapes in the zone all in lanes" PASS
  }
}

# Static IR on VDDA, from sign-off's ir check when it ran on this same database
set report $::env(TARGETS_IR_REPORT)
if {![file exists $report]} {
  item vdda_ir "no sign-off report at $report" "NOT JUDGED"
} else {
  set stream [open $report]
  set run [json::json2dict [read $stream]]
  close $stream
  set same 0
  set odb_inputs {}
  if {[dict exists $run inputs]} {
    dict for {path hash} [dict get $run inputs] {
      if {[string match *.odb $path]} {
        lappend odb_inputs $path
        if {$hash eq $::env(TARGETS_ODB_SHA256)} {
          set same 1
        }
      }
    }
  }
  set drop ""
  if {[dict exists $run checks ir items]} {
    foreach entry [dict get $run checks ir items] {
      if {[dict get $entry name] eq "drop/VDDA"} {
        set drop $entry
      }
    }
  }
  if {!$same} {
    item vdda_ir "sign-off's run in $report was on another database ([join $odb_inputs {, }])" "NOT JUDGED"
  } elseif {$drop eq ""} {
    item vdda_ir "sign-off's run on this database has no drop/VDDA item" "NOT JUDGED"
  } elseif {![regexp {^([-0-9.eE+]+) %} [dict get $drop text] -> percent]} {
    item vdda_ir "sign-off could not measure VDDA: [dict get $drop text]" "NOT JUDGED"
  } else {
    item vdda_ir "$percent% of the supply (at most 2%): [dict get $drop text]" [expr {$percent <= 2.0 ? "PASS" : "FAIL"}]
  }
}

# Verdict
set failed [llength [lsearch -all -exact $statuses FAIL]]
set open [llength [lsearch -all -exact $statuses "NOT JUDGED"]]
if {$failed} {
  puts "check_targets: FAIL ($failed failed, $open not judged)"
  exit 1
}
if {$open && !($::env(TARGETS_ALLOW_UNROUTED) && !$routed)} {
  puts "check_targets: FAIL ($open not judged)"
  exit 1
}
if {$open} {
  puts "check_targets: PASS with $open items not judged on a database that is not routed (--allow-unrouted)"
} else {
  puts "check_targets: PASS"
}
exit 0
