# Where the hold buffers of a routed lundy_btr database sit.
# For every register data pin (D or SI) the chain of hold buffers (instances named hold followed by a number, in any module) in series
# ahead of it is counted, and the register or cell that drives the chain is found. Each chain is then
# counted by pin, by length and by whether its driving register hangs on the same clock leaf net as the
# register it feeds (a common clock path up to the leaf) or not.
#   openroad -no_init -no_splash -threads 1 -exit scripts/hold_sinks.tcl   with LUNDY_ODB set
# Prints HOLD SINKS DONE at the end; any missing input or an empty result stops it with an error.

if {![info exists ::env(LUNDY_ODB)] || ![file readable $::env(LUNDY_ODB)]} {
  puts "Error: set LUNDY_ODB to a readable database"
  exit 1
}
read_db $::env(LUNDY_ODB)
set block [ord::get_db_block]

proc is_register {master_name} {
  return [expr {[string match SDF* $master_name] || [string match DFF* $master_name]}]
}

# The net on a register's clock pin
proc clock_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# The instance that drives a net, or "" for a port or an undriven net
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

array set hold_masters {}
set hold_total 0
foreach inst [$block getInsts] {
  if {[regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
    incr hold_total
    set master [[$inst getMaster] getName]
    if {![info exists hold_masters($master)]} { set hold_masters($master) 0 }
    incr hold_masters($master)
  }
}
if {$hold_total == 0} {
  puts "Error: no hold buffer (hold*) in the database"
  exit 1
}

# key: pin, length, leaf (same, other, none) -> number of register pins
array set chains {}
array set pins {}
set buffers_in_chains 0
foreach inst [$block getInsts] {
  if {![is_register [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin ne "SI" && $pin ne "D"} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {![info exists pins($pin)]} { set pins($pin) 0 }
    incr pins($pin)
    set length 0
    set source ""
    while {1} {
      set source [driver_of $net]
      if {$source eq "" || ![regexp {(^|/)hold[0-9]+$} [$source getName]]} break
      incr length
      set net [input_net $source]
      if {$net eq "NULL" || $length > 100} {
        puts "Error: hold chain ahead of [$inst getName]/$pin has no end"
        exit 1
      }
    }
    if {$source ne "" && [is_register [[$source getMaster] getName]]} {
      set leaf [expr {[clock_net $source] eq [clock_net $inst] ? "same" : "other"}]
    } else {
      set leaf "none"
    }
    set key "$pin $length $leaf"
    if {![info exists chains($key)]} { set chains($key) 0 }
    incr chains($key)
    incr buffers_in_chains $length
  }
}

puts "hold buffers: $hold_total"
foreach master [lsort [array names hold_masters]] {
  puts "  master $master: $hold_masters($master)"
}
puts "hold buffers in series chains ahead of a register's D or SI: $buffers_in_chains"
puts "register data pins: D [expr {[info exists pins(D)] ? $pins(D) : 0}], SI [expr {[info exists pins(SI)] ? $pins(SI) : 0}]"
puts "pin\tbuffers\tdriver's clock leaf\tpins"
foreach key [lsort -dictionary [array names chains]] {
  lassign $key pin length leaf
  puts "$pin\t$length\t$leaf\t$chains($key)"
}
puts "HOLD SINKS DONE"
