# Names of objects at the top of the hierarchical database
#
# The database keeps the RTL's hierarchy, and a name holds an unescaped '/' only where the part before it
# is a module instance's path: u_blind/engine_clock\[1\] is a net inside u_blind. An object that a tool
# creates at the top from such a name must escape the slash, as the tree builder does for its buffers
# (clkbuf_0_u_detect\/gated_clk). Its clock-gate cloning does not: it names the copy of
# u_blind/u_engine_clock_gate_1/u_cell clone_1_u_blind/u_engine_clock_gate_1/u_cell, and its output net
# clonenet_1_u_blind/engine_clock\[1\]. write_spef writes the names as they stand, so a SPEF reader looks for
# a module instance clone_1_u_blind and does not find the copy or its net, while write_verilog escapes the
# whole name. flat_names_mend escapes such slashes in place, so that every writer gives one name.

# The name's unescaped slashes, as indexes
proc flat_names_slashes {name} {
  set found {}
  set escaped 0
  for {set i 0} {$i < [string length $name]} {incr i} {
    set char [string index $name $i]
    if {$escaped} {
      set escaped 0
    } elseif {$char eq "\\"} {
      set escaped 1
    } elseif {$char eq "/"} {
      lappend found $i
    }
  }
  return $found
}

# True when the part before the last unescaped slash is no module instance's path
proc flat_names_bad {block name} {
  set slashes [flat_names_slashes $name]
  if {[llength $slashes] == 0} {
    return 0
  }
  set scope [string range $name 0 [expr {[lindex $slashes end] - 1}]]
  return [expr {[$block findModInst $scope] eq "NULL"}]
}

proc flat_names_escape {name} {
  set result ""
  set escaped 0
  foreach char [split $name ""] {
    if {$escaped} {
      set escaped 0
    } elseif {$char eq "\\"} {
      set escaped 1
    } elseif {$char eq "/"} {
      append result "\\"
    }
    append result $char
  }
  return $result
}

# The instances and nets whose names would be read as a path through a module instance that does not
# exist: {kind name} each
proc flat_names_find {block} {
  set found {}
  foreach inst [$block getInsts] {
    if {[flat_names_bad $block [$inst getName]]} {
      lappend found [list inst [$inst getName]]
    }
  }
  foreach net [$block getNets] {
    if {[flat_names_bad $block [$net getName]]} {
      lappend found [list net [$net getName]]
    }
  }
  return $found
}

# Escapes the slashes of each such name, and stops if a new name is taken or a rename fails
proc flat_names_mend {block} {
  set mended 0
  foreach entry [flat_names_find $block] {
    lassign $entry kind name
    set new [flat_names_escape $name]
    if {$kind eq "inst"} {
      set object [$block findInst $name]
      set taken [expr {[$block findInst $new] ne "NULL"}]
    } else {
      set object [$block findNet $name]
      set taken [expr {[$block findNet $new] ne "NULL"}]
    }
    if {$object eq "NULL" || $taken} {
      error "flat_names: cannot rename $kind $name to $new"
    }
    if {![$object rename $new]} {
      error "flat_names: renaming $kind $name to $new failed"
    }
    puts "Flat names: $kind $name renamed $new"
    incr mended
  }
  puts "Flat names: $mended names escaped"
  return $mended
}
