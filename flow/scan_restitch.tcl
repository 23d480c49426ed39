# Scan chains, reordered by clock leaf once the tree is built
# The chains are stitched by placement before the tree exists (scan_stitch.tcl), so consecutive flops of a
# chain often hang on different leaf nets of the tree. Such a link has only the tree above the two leaves
# in common, and at FF it paid for the hold uncertainty, the derates on the uncommon part and the 15 ps
# repair margin with hold buffers: on the release 1.0.1 candidate 5,162 of the 8,165 links across leaves
# took 7,636 buffers, while of the 6,165 links within a leaf 91 took one (scripts/hold_sinks.tcl).
# Each chain keeps its flops, its ports and its port buffers; only the order inside it changes: the
# flops of one leaf net follow each other, and the leaves follow a serpentine over their centres.
# A synchronizer's first stage stays directly ahead of its second stage, so no chain ends on a first
# stage. The SI links are rewired without moving any cell, before the timing repair of the tree stage.
# net_driver comes from cts_balance.tcl, which the tree stage sources first.

proc restitch_is_flop {inst} {
  return [regexp {^SDFH} [[$inst getMaster] getName]]
}

# The scan input that a net reaches, directly or through single-input buffers, or "" when none does
proc restitch_next_si {net depth} {
  if {$depth > 20} {
    error "Scan restitch: more than 20 buffers in series on [$net getName]"
  }
  set found ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[restitch_is_flop $inst]} {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      }
    } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        set deeper [restitch_next_si [$output getNet] [expr {$depth + 1}]]
        if {$deeper ne ""} {
          lappend found $deeper
        }
      }
    }
  }
  if {[llength $found] > 1} {
    error "Scan restitch: [$net getName] reaches [llength $found] scan inputs"
  }
  return [lindex $found 0]
}

# Whether a net reaches another, directly or through single-input buffers
proc restitch_reaches {net target depth} {
  if {$net eq $target} {
    return 1
  }
  if {$depth > 20} {
    return 0
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && ![restitch_is_flop $inst] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"
          && [restitch_reaches [$output getNet] $target [expr {$depth + 1}]]} {
        return 1
      }
    }
  }
  return 0
}

# Disconnect a scan input, and remove the buffers that are left without a load behind it (not the scan
# ports' own buffers)
proc restitch_disconnect {iterm} {
  set net [$iterm getNet]
  $iterm disconnect
  while {$net ne "NULL"} {
    set loads 0
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0} {
      return
    }
    set driver [net_driver $net]
    if {$driver eq "" || [restitch_is_flop $driver] || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]
        || [regexp {^scan_(in|out)_buffer_} [$driver getName]]} {
      return
    }
    set input [$driver findITerm A]
    set upstream [$input getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr ::restitch_removed
    set net $upstream
  }
}

proc restitch_leaf {flop} {
  set net [[$flop findITerm CLK] getNet]
  if {$net eq "NULL"} {
    error "Scan restitch: [$flop getName] has no clock net"
  }
  return [$net getName]
}

proc restitch_center {flop} {
  set box [$flop getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine order of {x y item} entries: columns of the given width, up one column and down the next
proc restitch_serpentine {entries column_width} {
  set keyed {}
  foreach entry $entries {
    lassign $entry x y item
    set column [expr {$x / $column_width}]
    lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $item]
  }
  set result {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend result [lindex $entry 2]
  }
  return $result
}

# Number of links in a flop order whose two flops hang on different leaf nets
proc restitch_cross_links {flops} {
  set count 0
  set previous ""
  foreach flop $flops {
    set leaf [restitch_leaf $flop]
    if {$previous ne "" && $leaf ne $previous} {
      incr count
    }
    set previous $leaf
  }
  return $count
}

# Manhattan length of a flop order, centre to centre, in um
proc restitch_length {flops} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set length 0
  set previous ""
  foreach flop $flops {
    set here [restitch_center $flop]
    if {$previous ne ""} {
      incr length [expr {abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]
    }
    set previous $here
  }
  return [expr {double($length) / $dbu}]
}

proc scan_restitch {block} {
  set ::restitch_removed 0
  set ::restitch_length_before 0.0
  set ::restitch_length_after 0.0
  set dbu [$block getDbUnitsPerMicron]
  set total_before 0
  set total_after 0
  for {set chain 0} {1} {incr chain} {
    set input_buffer [$block findInst "scan_in_buffer_$chain"]
    set output_buffer [$block findInst "scan_out_buffer_$chain"]
    if {$input_buffer eq "NULL" && $output_buffer eq "NULL"} {
      break
    }
    if {$input_buffer eq "NULL" || $output_buffer eq "NULL"} {
      error "Scan restitch: chain $chain lacks a port buffer"
    }
    set head [[$input_buffer findITerm Y] getNet]
    set tail_pin [$output_buffer findITerm A]

    # The chain in its present order
    set flops {}
    set net $head
    while {1} {
      set si [restitch_next_si $net 0]
      if {$si eq ""} {
        break
      }
      set flop [$si getInst]
      lappend flops $flop
      if {[llength $flops] > 100000} {
        error "Scan restitch: chain $chain does not end"
      }
      set net [[$flop findITerm QN] getNet]
    }
    if {[llength $flops] == 0} {
      error "Scan restitch: chain $chain has no flop"
    }
    # The chain must end where the output buffer takes it
    if {![restitch_reaches [[[lindex $flops end] findITerm QN] getNet] [$tail_pin getNet] 0]} {
      error "Scan restitch: chain $chain does not end at scan_out_buffer_$chain"
    }

    # Units: a synchronizer's first stage with the flop after it, else one flop
    set units {}
    for {set index 0} {$index < [llength $flops]} {incr index} {
      set flop [lindex $flops $index]
      if {[regexp {stage1_q} [$flop getName]]} {
        set second [lindex $flops [expr {$index + 1}]]
        if {$second eq "" || [regexp {stage1_q} [$second getName]]} {
          error "Scan restitch: [$flop getName] is not followed by its second stage in chain $chain"
        }
        lappend units [list $flop $second]
        incr index
      } else {
        lappend units [list $flop]
      }
    }

    # Units by leaf net of their first flop, leaves in a serpentine over their centres
    set by_leaf [dict create]
    foreach unit $units {
      dict lappend by_leaf [restitch_leaf [lindex $unit 0]] $unit
    }
    set leaf_entries {}
    dict for {leaf leaf_units} $by_leaf {
      set sum_x 0
      set sum_y 0
      set unit_entries {}
      foreach unit $leaf_units {
        lassign [restitch_center [lindex $unit 0]] x y
        incr sum_x $x
        incr sum_y $y
        lappend unit_entries [list $x $y $unit]
      }
      set count [llength $leaf_units]
      set ordered_units [restitch_serpentine $unit_entries [expr {5 * $dbu}]]
      lappend leaf_entries [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $ordered_units]
    }
    set new_flops {}
    foreach leaf_units [restitch_serpentine $leaf_entries [expr {20 * $dbu}]] {
      foreach unit $leaf_units {
        lappend new_flops {*}$unit
      }
    }
    if {[llength $new_flops] != [llength $flops]} {
      error "Scan restitch: chain $chain lost flops ([llength $flops] -> [llength $new_flops])"
    }

    # Rewire: every scan input of the chain, and the output buffer, onto its new predecessor
    foreach flop $flops {
      restitch_disconnect [$flop findITerm SI]
    }
    restitch_disconnect $tail_pin
    set previous $head
    foreach flop $new_flops {
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
    }
    $tail_pin connect $previous

    set before [restitch_cross_links $flops]
    set after [restitch_cross_links $new_flops]
    set length_before [restitch_length $flops]
    set length_after [restitch_length $new_flops]
    set ::restitch_length_before [expr {$::restitch_length_before + $length_before}]
    set ::restitch_length_after [expr {$::restitch_length_after + $length_after}]
    incr total_before $before
    incr total_after $after
    puts "Scan restitch: chain $chain, [llength $flops] flops in [dict size $by_leaf] leaves, links across leaves $before -> $after, [format %.0f $length_before] -> [format %.0f $length_after] um"
  }
  if {$chain == 0} {
    error "Scan restitch: no scan chain found"
  }
  puts "Scan restitch: $chain chains, links across leaves $total_before -> $total_after, length [format %.0f $::restitch_length_before] -> [format %.0f $::restitch_length_after] um, $::restitch_removed buffers removed"
}
