# Cells of a database for scripts/power_split: POWER_SPLIT_ODB in, POWER_SPLIT_CELLS out

read_db $::env(POWER_SPLIT_ODB)
set block [ord::get_db_block]
set table [open $::env(POWER_SPLIT_CELLS) w]
puts $table "units\t[$block getDbUnitsPerMicron]"

# Masters
# A macro's clock input is a SIGNAL pin in the fakeram LEFs, so it counts as a clock pin by its name.
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set inputs 0
    set outputs 0
    set clocks {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$mterm getIoType] eq "INPUT"} {
        incr inputs
      } elseif {[$mterm getIoType] eq "OUTPUT"} {
        incr outputs
      }
      if {[$mterm getSigType] eq "CLOCK" || ([$master isBlock] && [$mterm getName] in {clk rclk wclk})} {
        lappend clocks [$mterm getName]
      }
    }
    if {[$master isBlock]} {
      set kind macro
    } elseif {$inputs + $outputs == 0} {
      set kind physical
    } else {
      set kind cell
    }
    set area [expr {wide([$master getWidth]) * [$master getHeight]}]
    puts $table [join [list master [$master getName] $kind $area {*}$clocks] \t]
  }
}

# Instances
foreach inst [$block getInsts] {
  puts $table "instance\t[string map {\\ {}} [$inst getName]]\t[[$inst getMaster] getName]"
}

# Loads of each buffer and inverter
# A load is a port, or an instance's input pin. Only one-input, one-output cells are listed, since only
# they can belong to the clock tree without a name or a master that says so.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set inputs 0
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  if {$inputs != 1 || $output eq ""} {
    continue
  }
  set net [$output getNet]
  set loads {}
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
      }
    }
    foreach bterm [$net getBTerms] {
      lappend loads "port:[$bterm getName]"
    }
  }
  puts $table [join [list loads [string map {\\ {}} [$inst getName]] {*}$loads] \t]
}

puts $table "end"
close $table
puts "POWER SPLIT CELLS WRITTEN"
