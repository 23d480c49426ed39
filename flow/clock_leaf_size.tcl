# Leaf buffer sizes, sourced by cts_post.tcl once the clocks are propagated and before the balance
# The tree builder characterizes one buffer and puts a BUFx24 on every leaf, although the median leaf
# drives about 14 fF. Each leaf buffer takes the smallest size that keeps the slew at its sinks within
# LUNDY_LEAF_SLEW at SS. The balance that follows aims the latencies again.

# Dummy loads
# The tree builder hangs dummy loads on leaves to even out their loads for its own balance. The balance
# that follows aims every tree cell by itself, so they are taken off before the leaves are sized.
set dummies 0
foreach inst [$block getInsts] {
  if {![string match clkload* [$inst getName]]} {
    continue
  }
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      if {[llength [[$iterm getNet] getITerms]] > 1} {
        error "Clock leaves: the dummy load [$inst getName] drives a load"
      }
      lappend outputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $outputs {
    odb::dbNet_destroy $net
  }
  incr dummies
}
puts "Clock leaves: $dummies dummy loads taken off"

set leaf_masters {}
foreach name $::env(LUNDY_LEAF_SIZES) {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "Clock leaves: no cell $name"
  }
  lappend leaf_masters $master
}
set largest [lindex $leaf_masters end]
set leaf_limit $::env(LUNDY_LEAF_SLEW)

source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

set resized [dict create]
set leaves 0
set area_before 0
set area_after 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] || [$inst getMaster] ne $largest} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    continue
  }

  # A leaf drives registers, clock gates or macros, never another tree buffer
  set sinks {}
  set leaf 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[string match clkbuf_* [$load getName]] || [string match clkbal_* [$load getName]]} {
      set leaf 0
      break
    }
    set pin [get_pins -quiet "[$load getName]/[[$iterm getMTerm] getName]"]
    if {$pin ne ""} {
      lappend sinks $pin
    }
  }
  if {!$leaf || [llength $sinks] == 0} {
    continue
  }
  incr leaves

  set chosen $largest
  foreach master $leaf_masters {
    $inst swapMaster $master
    set worst 0.0
    foreach pin $sinks {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst <= $leaf_limit} {
      set chosen $master
      break
    }
  }
  $inst swapMaster $chosen
  dict incr resized [$chosen getName]
  set area_before [expr {$area_before + [$largest getWidth] * [$largest getHeight]}]
  set area_after [expr {$area_after + [$chosen getWidth] * [$chosen getHeight]}]
}
set dbu [$block getDbUnitsPerMicron]
puts [format "Clock leaves: %d leaf buffers sized for %s ps of slew at SS, %.1f um2 before and %.1f um2 after" \
  $leaves $leaf_limit [expr {double($area_before) / $dbu / $dbu}] [expr {double($area_after) / $dbu / $dbu}]]
dict for {name count} $resized {
  puts "Clock leaves: $count $name"
}

# The placement estimate reads a leaf's wire without its detours: in the layout of 60625c0 two sinks
# of a leaf sized for 45 ps on the estimate had 75.6 ps at SS after routing. The design is now routed
# globally (clock_parasitics_begin, cts_post.tcl), and each leaf whose sinks are still over the limit on
# the global route's parasitics takes the next size, in up to three passes.
clock_parasitics_begin
foreach pass {1 2 3} {
  set over {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set index [lsearch -exact $leaf_masters [$inst getMaster]]
    if {$index < 0 || $index == [llength $leaf_masters] - 1} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set worst 0.0
    set leaf 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[string match clkbuf_* [$load getName]] || [string match clkbal_* [$load getName]]} {
        set leaf 0
        break
      }
      set pin [get_pins -quiet "[$load getName]/[[$iterm getMTerm] getName]"]
      if {$pin ne ""} {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
    }
    if {$leaf && $worst > $leaf_limit} {
      lappend over [list $inst [lindex $leaf_masters [expr {$index + 1}]]]
    }
  }
  puts "Clock leaves: pass $pass on the global route, [llength $over] leaves over $leaf_limit ps take the next size"
  if {![llength $over]} {
    break
  }
  foreach entry $over {
    lassign $entry inst master
    $inst swapMaster $master
  }
  clock_parasitics_update
}
