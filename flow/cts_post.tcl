# Clock tree, after: SRAM clock pins onto the register tree, then constraints with the built tree

set block [ord::get_db_block]

# The tree builder's copies of clock gates come with names whose slashes read as a path through a module
# instance that does not exist; escape them as the rest of the top's names are (flat_names.tcl)
source [file join [file dirname [info script]] flat_names.tcl]
flat_names_mend $block

# Root net of a clock net, back through the tree's buffers and inverters
proc clock_root {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![[$driver getMaster] isCore]} {
      return $net
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1 || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[lindex $inputs 0] getNet]
  }
}

# Each SRAM gets a leaf of its own: a copy of the leaf driver of the nearest register on the same tree,
# on that driver's input net and beside the SRAM's clock pin. Joined to the register's leaf net itself,
# an SRAM's pins and the wire to them broke the clock slew limit at the leaf's far registers.
# An SRAM behind its own clock gate gets no copy: the gate itself takes the copy's place, on the same
# input net and beside the pin, so that the SRAM's clock passes as many stages as before. The nearest
# register is taken only on the ungated tree: a leaf behind another clock gate has that gate, not the
# root, as its root (clock_root stops at any cell that is not a buffer or an inverter), so it never
# matches, and the SRAM's own gate stays the only gate on its clock path.
set leaves {}
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL" || ![[$inst getMaster] isSequential]
      || [regexp {^ICG} [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend leaves [list [[clock_root [$clock getNet]] getName] $x $y [[$clock getNet] getName]]
}
set sram_leaves {}
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name root_name sram_name sram_pin
  set inst [$block findInst $inst_name]
  set sram [$block findInst $sram_name]
  set gated [expr {$inst_name ne $sram_name}]
  set pin_box [[$sram findITerm $sram_pin] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  if {[dict exists $sram_leaves $inst_name $root_name]} {
    [$inst findITerm $pin_name] connect [$block findNet [dict get $sram_leaves $inst_name $root_name]]
    continue
  }
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf root x y leaf_net
    if {$root ne $root_name} {
      continue
    }
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf_net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "No register on the tree of $root_name for $inst_name/$pin_name"
  }
  set leaf_net [$block findNet $best]
  set driver ""
  foreach iterm [$leaf_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set driver_input ""
  if {$driver ne "" && [regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set driver_input [$iterm getNet]
      }
    }
  }
  if {$driver_input eq ""} {
    # A leaf not driven by a buffer or an inverter: the pin joins the leaf itself
    [$inst findITerm $pin_name] connect $leaf_net
    dict set sram_leaves $inst_name $root_name $best
    puts "Clock tree: $inst_name/$pin_name joins $best"
    continue
  }
  if {$gated} {
    # The SRAM's clock gate on the leaf driver's input net. The wrapper's ICGx1 would drive the macro's
    # 25 fF clock pin with some 185 ps of slew at TT, against 60 ps allowed, so it becomes the same
    # gate in a stronger size (about 48 ps there)
    set gate_master [[ord::get_db] findMaster $::env(LUNDY_SRAM_GATE_CELL)]
    if {$gate_master eq "NULL"} {
      error "Clock tree: no cell $::env(LUNDY_SRAM_GATE_CELL) for the SRAM clock gates"
    }
    $inst swapMaster $gate_master
    set cell $inst
    [$inst findITerm $pin_name] connect $driver_input
    dict set sram_leaves $inst_name $root_name [$driver_input getName]
  } else {
    set name "clkbuf_sram_[regsub -all {[^A-Za-z0-9]+} $inst_name _]"
    set cell [odb::dbInst_create $block [$driver getMaster] $name]
    set own_net [odb::dbNet_create $block "${name}_net"]
    $own_net setSigType CLOCK
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $driver_input
      } elseif {[$iterm isOutputSignal]} {
        $iterm connect $own_net
      }
    }
    [$inst findITerm $pin_name] connect $own_net
    dict set sram_leaves $inst_name $root_name [$own_net getName]
  }
  # Beside the pin, outside the macro on the pin's side; detailed placement legalizes it
  set macro_box [$sram getBBox]
  set width [[$cell getMaster] getWidth]
  set height [[$cell getMaster] getHeight]
  if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
    set cell_x [expr {[$macro_box xMin] - $width - $height}]
  } else {
    set cell_x [expr {[$macro_box xMax] + $height}]
  }
  set core [$block getCoreArea]
  set cell_x [expr {min(max($cell_x, [$core xMin]), [$core xMax] - $width)}]
  $cell setLocation $cell_x [expr {$pin_y - $height / 2}]
  $cell setPlacementStatus PLACED
  if {$gated} {
    puts "Clock tree: $sram_name/$sram_pin behind its clock gate $inst_name, which sits beside it in place of a leaf buffer of [$driver getName]"
  } else {
    puts "Clock tree: $inst_name/$pin_name on its own leaf beside [$driver getName]"
  }
}

# The PLL's clock pin as its LEF declares it
$::pll_clock_mterm setSigType CLOCK

# The forwarded clock's buffer back onto the root net
foreach entry $::forwarded_clock_pins {
  lassign $entry inst_name pin_name net_name
  [[$block findInst $inst_name] findITerm $pin_name] connect [$block findNet $net_name]
}

# Latency balance of the core tree, before the port budgets are measured from it
# The leaf sizes and the balance read the parasitics of a global route. In the layout of 60625c0 the
# placement estimate read the branches behind the top-level clock gates alike, while the routed wires
# to those gates took detours and the demapper's branch came 100 ps after the registers' tree at
# sign-off; a global route of that placed tree read the demapper's branch latest as well (mean 671.5 ps
# at SS against 592.3 to 626.2 ps for the other gated branches). Edits between two readings are routed
# incrementally.
proc clock_parasitics_begin {} {
  # The stage's environment lacks the routing layers that the platform's router settings read
  lassign [split $::env(LUNDY_ROUTING_LAYERS) -] ::env(MIN_ROUTING_LAYER) ::env(MAX_ROUTING_LAYER)
  set ::env(MIN_CLK_ROUTING_LAYER) [lindex [split $::env(LUNDY_CLOCK_ROUTING_LAYERS) -] 0]
  source $::env(FASTROUTE_TCL)
  global_route -congestion_iterations 30
  estimate_parasitics -global_routing
  global_route -start_incremental
}
proc clock_parasitics_update {} {
  global_route -end_incremental
  estimate_parasitics -global_routing
  global_route -start_incremental
}
# The last reading ends the incremental mode, as the flow's global-route stage does before its repair
proc clock_parasitics_end {} {
  global_route -end_incremental
  estimate_parasitics -global_routing
}
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] clock_leaf_size.tcl]
source [file join [file dirname [info script]] cts_balance.tcl]

# Scan chains in the order of the built tree's leaves, before any hold repair (scan_restitch.tcl)
source [file join [file dirname [info script]] scan_restitch.tcl]
scan_restitch $block

# Port budgets follow the built tree, so the constraints are read again
# The repair reads the placement estimate. On it the gated branches that the balance aimed on the
# global route stand apart again (the first trial of this tree read -128.9 ps of setup at the
# demapper's op_y registers), and the global-route stage repairs again on its own parasitics. A repair
# on the global route's parasitics stopped here with EST-0104 (inconsistent parasitics state), both
# inside the router's incremental mode and after it.
set ::clock_tree_built 1
read_sdc $::env(LUNDY_SDC)
clock_parasitics_end
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
repair_timing_helper

# Clock mux inputs
# Each clock mux is an AND-OR of its two clocks. Its inverted select and its gated test clock reach the
# OR gate from an inverter and an AND gate that placement leaves beside the test_mode pin, while the
# tree builder takes the OR gate to the tree's centre. In the functional mode both nets are constant,
# so neither buffer_ports nor repair_design buffers them, and across the die their slew broke the
# limit. Each such net longer than 40 um gets a stronger driver and a buffer midway.
set stronger [dict create INV INVx3_ASAP7_75t_R AND2 AND2x4_ASAP7_75t_L]
set mux_buffer [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
if {$mux_buffer eq "NULL"} {
  error "Clock tree: no BUFx4f_ASAP7_75t_R for the clock mux inputs"
}
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {![regexp {^(u_core_clock_mux|u_hclk_mux)/} [$inst getName] -> mux]
      || ![regexp {^(INV|AND2)x} [[$inst getMaster] getName] -> kind]} {
    continue
  }
  set output [$inst findITerm Y]
  set net [$output getNet]
  if {$net eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    error "Clock tree: the mux gate [$inst getName] drives [llength $loads] pins, not one"
  }
  lassign [$inst getLocation] x0 y0
  lassign [[[lindex $loads 0] getInst] getLocation] x1 y1
  set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
  if {$length <= 40} {
    continue
  }
  set driver [[ord::get_db] findMaster [dict get $stronger $kind]]
  if {$driver eq "NULL"} {
    error "Clock tree: no [dict get $stronger $kind] for [$inst getName]"
  }
  $inst swapMaster $driver
  set name [expr {$kind eq "INV" ? "select" : "test"}]
  set buffer [odb::dbInst_create $block $mux_buffer "${mux}_${name}_buffer"]
  set far [odb::dbNet_create $block "${mux}_${name}_far"]
  [lindex $loads 0] disconnect
  [lindex $loads 0] connect $far
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $far
  $buffer setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
  $buffer setPlacementStatus PLACED
  puts [format "Clock tree: %s %s net %.0f um long, buffered midway" $mux $name $length]
}

# The hclk tree's test leg delayed to the core tree (test_clock_align.tcl)
source [file join [file dirname [info script]] test_clock_align.tcl]

detailed_placement
check_placement -verbose
