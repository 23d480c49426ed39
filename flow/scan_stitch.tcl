# Scan chains, stitched by placement after global placement
# 16 chains share the scan ports. A chain stays inside one clock tree (core or hclk), and a synchronizer's
# first stage is always followed by its own second stage, so no chain ends on a first stage and no first
# stage drives anything but its second stage and that stage's scan input.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 16

# Clock domain of a register, by the clock sources behind its clock pin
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
    # Through a clock gate or a flop only its clock input leads back to the source
    set inputs [$driver getITerms]
    set clock_input [$driver findITerm CLK]
    if {$clock_input ne "NULL"} {
      set inputs [list $clock_input]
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
  error "[$inst getName] is clocked from neither the PLL nor hclk ($sources)"
}

# The second stage of a synchronizer is the flop that its first stage drives, through at most the few gates
# of the synchronous reset
proc second_stage {first} {
  set found {}
  set nets [list [[$first findITerm QN] getNet]]
  for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
    set next_nets {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {[regexp {^SDF} [[$load getMaster] getName]]} {
          if {[[$iterm getMTerm] getName] eq "D"} {
            lappend found $load
          }
        } elseif {![[$load getMaster] isSequential]} {
          foreach output [$load getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next_nets [$output getNet]
            }
          }
        }
      }
    }
    set nets $next_nets
  }
  set found [lsort -unique $found]
  if {[llength $found] != 1} {
    error "[$first getName] drives [llength $found] flops, not its second stage alone"
  }
  return [lindex $found 0]
}

# Scan flops by domain, with each synchronizer pair as one unit
set units [dict create core {} hclk {}]
set pairs [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^SDFH} [[$inst getMaster] getName]] && [regexp {stage1_q} [$inst getName]]} {
    dict set pairs [[second_stage $inst] getName] [$inst getName]
  }
}
foreach inst [$block getInsts] {
  if {![regexp {^SDFH} [[$inst getMaster] getName]] || [dict exists $pairs [$inst getName]]} {
    continue
  }
  set unit [list $inst]
  if {[regexp {stage1_q} [$inst getName]]} {
    lappend unit [second_stage $inst]
  }
  lassign [$inst getLocation] x y
  dict lappend units [domain_of $inst] [list $x $y $unit]
}

# Serpentine order: 20 um columns, up one column and down the next
proc serpentine {entries} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set column_width [expr {20 * $dbu}]
  set keyed {}
  foreach entry $entries {
    lassign $entry x y unit
    set column [expr {$x / $column_width}]
    set along [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $along $unit]
  }
  set ordered {}
  foreach entry [lsort -integer -index 1 $keyed] {
    lappend ordered $entry
  }
  set result {}
  foreach entry [lsort -integer -index 0 $ordered] {
    lappend result [lindex $entry 2]
  }
  return $result
}

set core_units [serpentine [dict get $units core]]
set hclk_units [serpentine [dict get $units hclk]]
set flop_total 0
foreach unit [concat $core_units $hclk_units] {
  incr flop_total [llength $unit]
}
set hclk_flops 0
foreach unit $hclk_units {
  incr hclk_flops [llength $unit]
}
set hclk_chains [expr {$hclk_flops ? max(1, round($chain_count * double($hclk_flops) / $flop_total)) : 0}]
set core_chains [expr {$chain_count - $hclk_chains}]

# Cut an ordered list of units into chains of nearly equal flop counts
proc cut_chains {ordered chains} {
  set total 0
  foreach unit $ordered {
    incr total [llength $unit]
  }
  set result {}
  set chain {}
  set filled 0
  foreach unit $ordered {
    lappend chain {*}$unit
    incr filled [llength $unit]
    if {[llength $result] < $chains - 1 && $filled >= ($total * ([llength $result] + 1)) / $chains} {
      lappend result $chain
      set chain {}
    }
  }
  lappend result $chain
  return $result
}

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Port buffers
# buffer_ports ran before the chains existed, when scan_in was open and scan_out tied low, so each scan
# port gets its buffer here, beside its pin; detailed placement legalizes it.
set ::port_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
if {$::port_buffer_master eq "NULL"} {
  error "Scan: no BUFx2_ASAP7_75t_R for the scan port buffers"
}
proc port_buffer {bterm name input output} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $::port_buffer_master $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  # Beside the pin, inside the core
  set pin [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Stitch: scan_in -> buffer -> SI ... QN -> SI ... QN -> buffer -> scan_out
set chains [concat [cut_chains $core_units $core_chains] [cut_chains $hclk_units $hclk_chains]]
set chain_index 0
foreach chain $chains {
  set scan_in [$block findBTerm "scan_in\[$chain_index\]"]
  set scan_out [$block findBTerm "scan_out\[$chain_index\]"]
  set port_net [$scan_in getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in_$chain_index"]
    $scan_in connect $port_net
  }
  set previous [odb::dbNet_create $block "scan_in_${chain_index}_buffered"]
  port_buffer $scan_in "scan_in_buffer_$chain_index" $port_net $previous
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [net_of [$inst findITerm QN] "[$inst getName]_scan_q"]
  }

  # The RTL ties scan_out low; the last flop, through the port buffer, replaces the tie
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  set port_net [odb::dbNet_create $block "scan_out_${chain_index}_buffered"]
  $scan_out connect $port_net
  port_buffer $scan_out "scan_out_buffer_$chain_index" $previous $port_net
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$tie_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie_net
    }
  }
  puts "Scan chain $chain_index: [llength $chain] flops, [domain_of [lindex $chain 0]]"
  incr chain_index
}
