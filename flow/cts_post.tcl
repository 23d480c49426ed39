# Clock tree, after: SRAM clock pins onto the register tree, then constraints with the built tree

set block [ord::get_db_block]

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

# Each SRAM clock pin joins the leaf net of the nearest register on the same tree
set leaves {}
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL" || ![[$inst getMaster] isSequential]} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend leaves [list [[clock_root [$clock getNet]] getName] $x $y [[$clock getNet] getName]]
}
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name root_name
  set inst [$block findInst $inst_name]
  lassign [$inst getLocation] sram_x sram_y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf root x y leaf_net
    if {$root ne $root_name} {
      continue
    }
    set distance [expr {abs($x - $sram_x) + abs($y - $sram_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf_net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "No register on the tree of $root_name for $inst_name/$pin_name"
  }
  [$inst findITerm $pin_name] connect [$block findNet $best]
}

# The PLL's clock pin as its LEF declares it
$::pll_clock_mterm setSigType CLOCK

# The forwarded clock's buffer back onto the root net
foreach entry $::forwarded_clock_pins {
  lassign $entry inst_name pin_name net_name
  [[$block findInst $inst_name] findITerm $pin_name] connect [$block findNet $net_name]
}

# Port budgets follow the built tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(LUNDY_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
