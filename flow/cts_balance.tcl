# Clock tree, after: latency balancing of the core clock
# The tree builder balances each clock gate's subtree on its own, and the branches came out 90 ps apart
# in their means and up to 125 ps across the registers, which cost some 9,000 hold buffers. Delay
# buffers are put ahead of tree cells from the root down, each node getting what its latest sink allows,
# until the registers' latest arrival is reached within one buffer's delay. SRAM clock pins are aimed
# earlier by a planned offset. Arrivals are taken from a global route of the placed design
# (clock_parasitics_update, cts_post.tcl), since the placement estimate missed the detours of the
# long wires to the top-level clock gates.

set block [ord::get_db_block]
set balance_master [[ord::get_db] findMaster $::env(LUNDY_BALANCE_CELL)]
if {$balance_master eq "NULL"} {
  error "Clock balance: no cell $::env(LUNDY_BALANCE_CELL)"
}
set sram_offset $::env(LUNDY_SRAM_CLOCK_OFFSET)
set balance_percentile $::env(LUNDY_BALANCE_PERCENTILE)
set ::step_slow $::env(LUNDY_BALANCE_STEP_SLOW)
set ::step_fast $::env(LUNDY_BALANCE_STEP_FAST)
# The SRAM offset is given at the slow corner and scaled for the fast one
set ::fast_scale 0.6

# Clock input of a tree cell, and its driving tree cell
proc tree_input {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^ICG} $master]} {
    return [$inst findITerm CLK]
  }
  if {[regexp {^(BUF|INV)} $master]} {
    return [$inst findITerm A]
  }
  return ""
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Tree of the core clock: each sink's driving cell, and each tree cell's parent
proc build_tree {block sram_offset} {
  set ::tree_parent [dict create]
  set ::tree_sinks [dict create]
  set ::tree_root ""
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set pins {}
    if {[$master isBlock] && [regexp {^fake} [$master getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"
            && ([[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {clk rclk wclk})} {
          lappend pins [list $iterm $sram_offset sram]
        }
      }
    } elseif {[$master isSequential] && ![regexp {^ICG} [$master getName]]} {
      set clock [$inst findITerm CLK]
      if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
        lappend pins [list $clock 0 register]
      }
    }
    foreach entry $pins {
      lassign $entry iterm offset kind
      set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq "" || [lsearch -exact [get_name [get_property $pin clocks]] core] < 0} {
        continue
      }
      set driver [net_driver [$iterm getNet]]
      if {$driver eq "" || [tree_input $driver] eq ""} {
        continue
      }
      dict lappend ::tree_sinks [$driver getName] [list $pin $offset $kind $iterm]
      set node $driver
      while {![dict exists $::tree_parent [$node getName]]} {
        set input [tree_input $node]
        set parent [net_driver [$input getNet]]
        if {$parent eq "" || [tree_input $parent] eq ""} {
          dict set ::tree_parent [$node getName] ""
          if {$parent ne ""} {
            set ::tree_root [$parent getName]
          }
          break
        }
        dict set ::tree_parent [$node getName] [$parent getName]
        set node $parent
      }
    }
  }
  set ::tree_children [dict create]
  dict for {node parent} $::tree_parent {
    dict lappend ::tree_children $parent $node
  }
}

# Latest aimed arrival below each node, at the slow corner (late) and the fast corner (early)
proc latest_below {node} {
  set slow -1e9
  set fast -1e9
  if {[dict exists $::tree_sinks $node]} {
    foreach entry [dict get $::tree_sinks $node] {
      lassign $entry pin offset
      set pin_slow [expr {[get_property $pin arrival_max_rise] + $offset}]
      set pin_fast [expr {[get_property $pin arrival_min_rise] + $offset * $::fast_scale}]
      dict set ::sink_latest $pin [list $pin_slow $pin_fast]
      set slow [expr {max($slow, $pin_slow)}]
      set fast [expr {max($fast, $pin_fast)}]
    }
  }
  if {[dict exists $::tree_children $node]} {
    foreach child [dict get $::tree_children $node] {
      lassign [latest_below $child] child_slow child_fast
      set slow [expr {max($slow, $child_slow)}]
      set fast [expr {max($fast, $child_fast)}]
    }
  }
  dict set ::latest $node [list $slow $fast]
  return [list $slow $fast]
}

# Delay buffers ahead of a tree cell's clock input
proc insert_delay {block master node count} {
  set inst [$block findInst $node]
  set input [tree_input $inst]
  set net [$input getNet]
  lassign [$inst getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    incr ::balance_count
    set name "clkbal_$::balance_count"
    set buffer [odb::dbInst_create $block $master $name]
    set out [odb::dbNet_create $block "${name}_net"]
    $out setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net $out
  }
  $input disconnect
  $input connect $net
}

# Delay buffers ahead of one sink's clock pin, beside its cell
proc insert_sink_delay {block master iterm count} {
  set net [$iterm getNet]
  lassign [[$iterm getInst] getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    incr ::balance_count
    set name "clkbal_$::balance_count"
    set buffer [odb::dbInst_create $block $master $name]
    set out [odb::dbNet_create $block "${name}_net"]
    $out setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net $out
  }
  $iterm disconnect
  $iterm connect $net
}

# Top-down: each node takes the delay that its latest sink leaves at both corners, in whole buffers.
# A node that drives tree cells and sinks as well (the tree builder left some registers on the nets
# between its levels) is held back by its latest child, so each of its own sinks takes what it lacks
# by itself: in the layout of 60625c0 a port register left so was 117.6 ps ahead of the port mean.
proc balance_node {block master node added target} {
  lassign [dict get $::latest $node] slow fast
  lassign $added added_slow added_fast
  lassign $target target_slow target_fast
  set count [expr {int(floor(min(($target_slow - $slow - $added_slow) / $::step_slow,
                                 ($target_fast - $fast - $added_fast) / $::step_fast)))}]
  if {$count > 0} {
    insert_delay $block $master $node $count
    set added [list [expr {$added_slow + $count * $::step_slow}] [expr {$added_fast + $count * $::step_fast}]]
    incr ::balance_nodes
  }
  if {[dict exists $::tree_children $node] && [dict exists $::tree_sinks $node]} {
    lassign $added added_slow added_fast
    foreach entry [dict get $::tree_sinks $node] {
      lassign $entry pin offset kind iterm
      lassign [dict get $::sink_latest $pin] pin_slow pin_fast
      set pin_count [expr {int(floor(min(($target_slow - $pin_slow - $added_slow) / $::step_slow,
                                         ($target_fast - $pin_fast - $added_fast) / $::step_fast)))}]
      if {$pin_count > 0} {
        insert_sink_delay $block $master $iterm $pin_count
        incr ::balance_sinks
      }
    }
  }
  if {[dict exists $::tree_children $node]} {
    foreach child [dict get $::tree_children $node] {
      balance_node $block $master $child $added $target
    }
  }
}

proc sink_arrivals {property scale wanted} {
  set values {}
  dict for {node entries} $::tree_sinks {
    foreach entry $entries {
      lassign $entry pin offset kind
      if {$kind eq $wanted} {
        lappend values [expr {[get_property $pin $property] + $offset * $scale}]
      }
    }
  }
  return [lsort -real $values]
}

# The registers set the targets. The SRAMs' aimed arrival counts their offset, so that each reads
# against the registers' target.
proc report_balance {title} {
  set result {}
  foreach corner {slow fast} property {arrival_max_rise arrival_min_rise} scale [list 1.0 $::fast_scale] {
    foreach kind {register sram} {
      set values [sink_arrivals $property $scale $kind]
      set count [llength $values]
      set total 0.0
      foreach value $values {
        set total [expr {$total + $value}]
      }
      puts [format "Clock balance, %s, %s %s: %d sinks, aimed arrival min %.1f, p5 %.1f, mean %.1f, p95 %.1f, max %.1f ps" \
        $title $corner $kind $count [lindex $values 0] [lindex $values [expr {$count / 20}]] [expr {$total / $count}] \
        [lindex $values [expr {$count * 19 / 20}]] [lindex $values end]]
      if {$kind eq "register"} {
        lappend result $values
      }
    }
  }
  return $result
}

set ::balance_count 0
build_tree $block $sram_offset
if {$::tree_root eq ""} {
  error "Clock balance: no root found for the core clock"
}
puts "Clock balance: [dict size $::tree_parent] tree cells under $::tree_root"
# Root buffer
# The clock mux's AO21 drove the whole root net, some 47 fF, with 120 to 250 ps of slew, so the first
# buffers' delay moved with their load and corner. One buffer beside the mux now takes every tree cell
# on that net.
set root_inst [$block findInst $::tree_root]
set root_net [[$root_inst findITerm Y] getNet]
set root_master [[ord::get_db] findMaster $::env(LUNDY_ROOT_BUFFER)]
if {$root_master eq "NULL"} {
  error "Clock balance: no cell $::env(LUNDY_ROOT_BUFFER)"
}
set root_buffer [odb::dbInst_create $block $root_master clkbal_root]
set root_out [odb::dbNet_create $block clkbal_root_net]
$root_out setSigType CLOCK
foreach top [dict get $::tree_children ""] {
  set input [tree_input [$block findInst $top]]
  $input disconnect
  $input connect $root_out
}
# The forwarded clock's wire to core_clk_out was the rest of that load, so it gets a buffer beside
# the mux too.
set forward_buffer [odb::dbInst_create $block $root_master clkbal_forward]
set forward_out [odb::dbNet_create $block clkbal_forward_net]
$forward_out setSigType CLOCK
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $forward_out
  }
}
lassign [$root_inst getLocation] x y
foreach buffer [list $root_buffer $forward_buffer] net [list $root_out $forward_out] {
  [$buffer findITerm A] connect $root_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
clock_parasitics_update
build_tree $block $sram_offset
puts "Clock balance: [llength [dict get $::tree_children ""]] tree cells moved behind the root buffer"

# Clock gates fed from the root
# The tree builder gave the top-level clock gates a small tree of their own. In the layout of 60625c0
# the demapper's gate, 29 um from the root buffer, was reached over two buffers and three nets of 143,
# 70 and 243 um of routed wire. Each gate whose clock comes from the root through buffers only now takes
# it from a buffer of its own beside the root buffer, with a repeater every LUNDY_GATE_FEED_SPAN um on
# the way. Buffers of the old gate tree that are left without loads are taken off. The SRAMs' own gates,
# which drive nothing but a macro, stay where cts_post.tcl put them.
proc top_gate {node} {
  set parent [dict get $::tree_parent $node]
  while {$parent ne ""} {
    if {[regexp {^ICG} [[[[ord::get_db_block] findInst $parent] getMaster] getName]]} {
      return 0
    }
    set parent [dict get $::tree_parent $parent]
  }
  return 1
}
proc macro_gate {inst} {
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
      return 0
    }
  }
  return 1
}
set feed_span [expr {$::env(LUNDY_GATE_FEED_SPAN) * [$block getDbUnitsPerMicron]}]
lassign [$root_buffer getLocation] root_x root_y
set feeds 0
foreach node [dict keys $::tree_parent] {
  set gate [$block findInst $node]
  if {![regexp {^ICG} [[$gate getMaster] getName]] || ![top_gate $node] || [macro_gate $gate]} {
    continue
  }
  lassign [$gate getLocation] gate_x gate_y
  set length [expr {abs($gate_x - $root_x) + abs($gate_y - $root_y)}]
  set stages [expr {1 + int($length / $feed_span)}]
  set net $root_out
  for {set stage 0} {$stage < $stages} {incr stage} {
    # Along the x leg first, then the y leg
    set along [expr {double($length) * $stage / $stages}]
    set dx [expr {abs($gate_x - $root_x)}]
    if {$along <= $dx} {
      set x [expr {$root_x + ($gate_x >= $root_x ? 1 : -1) * $along}]
      set y $root_y
    } else {
      set x $gate_x
      set y [expr {$root_y + ($gate_y >= $root_y ? 1 : -1) * ($along - $dx)}]
    }
    incr feeds
    set name "clkfeed_$feeds"
    set buffer [odb::dbInst_create $block $root_master $name]
    set out [odb::dbNet_create $block "${name}_net"]
    $out setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    set net $out
  }
  set clock [$gate findITerm CLK]
  $clock disconnect
  $clock connect $net
  puts [format "Clock balance: gate %s fed from the root over %d buffers, %.0f um" $node $stages \
    [expr {double($length) / [$block getDbUnitsPerMicron]}]]
}
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    if {![regexp {^(clkbuf|clkbal)_} [$inst getName]] || [$inst getName] in {clkbal_root clkbal_forward}} {
      continue
    }
    set out [[$inst findITerm Y] getNet]
    set loads 0
    if {$out ne "NULL"} {
      foreach iterm [$out getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      incr loads [llength [$out getBTerms]]
    }
    if {$loads == 0} {
      odb::dbInst_destroy $inst
      if {$out ne "NULL"} {
        odb::dbNet_destroy $out
      }
      incr removed
      set again 1
    }
  }
}
puts "Clock balance: $feeds feed buffers, $removed buffers of the gate tree taken off"
clock_parasitics_update
build_tree $block $sram_offset

lassign [report_balance "before"] slow_values fast_values
set target {}
foreach values [list $slow_values $fast_values] {
  lappend target [lindex $values [expr {int([llength $values] * $balance_percentile / 100.0) - 1}]]
}

# The steps are the least delay a buffer adds at each corner, so that no node overshoots either target
foreach round {1 2 3 4} {
  set ::balance_nodes 0
  set ::balance_sinks 0
  set ::latest [dict create]
  set ::sink_latest [dict create]
  foreach top [dict get $::tree_children ""] {
    latest_below $top
  }
  foreach top [dict get $::tree_children ""] {
    balance_node $block $balance_master $top {0.0 0.0} $target
  }
  clock_parasitics_update
  build_tree $block $sram_offset
  report_balance [format "round %d, targets %.1f and %.1f ps, %d nodes and %d sinks delayed, %d buffers in all" \
    $round {*}$target $::balance_nodes $::balance_sinks $::balance_count]
  if {$::balance_nodes == 0 && $::balance_sinks == 0} {
    break
  }
}
