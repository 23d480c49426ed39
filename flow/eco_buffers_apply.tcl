# Edits of the buffer ECO on the routed database, run by eco_buffers.tcl
source $::env(SCRIPTS_DIR)/load.tcl
# The first round edits the swap ECO's database, a later one the routed result of the round before
if {[info exists ::env(LUNDY_ECO_INPUT)] && $::env(LUNDY_ECO_INPUT) ne ""} {
  load_design [file tail $::env(LUNDY_ECO_INPUT)] 5_route.sdc
} else {
  load_design 5_4_eco.odb 5_route.sdc
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set edits {}
set stream [open $::env(LUNDY_ECO_EDITS)]
while {[gets $stream line] >= 0} {
  lappend edits [split $line \t]
}
close $stream

remove_fillers
global_route -start_incremental

# Edits
set moved {}
foreach edit $edits {
  lassign $edit kind name master buffer
  set library_cell [lindex [get_lib_cells -quiet */$master] 0]
  if {$library_cell eq ""} {
    error "ECO: no cell $master"
  }
  set loads {}
  foreach load [expr {$kind eq "buffer" ? [list $name] : [lrange $edit 4 end]}] {
    set pin [get_pins -quiet $load]
    if {[llength $pin] != 1} {
      error "ECO: no single pin $load"
    }
    lappend loads $pin
  }
  if {$kind ni {buffer repeater}} {
    error "ECO: unknown edit $edit"
  }
  # The buffer's name is the one given with a number appended
  set created [insert_buffer -buffer_cell $library_cell -load_pins $loads -buffer_name $buffer -net_name ${buffer}net]
  if {[catch {$created getName} created_name]} {
    set created_name [get_full_name $created]
  }
  lappend moved $created_name
}
puts "ECO: [llength $edits] edits, [llength $moved] cells to place"

# Free sites by row
# Every other cell keeps its place and its wires, so the new cells go into the nearest
# free span of a row, searched outward from the middle of its loads. The detailed placer
# moved neighbours too, whose wires the router would not have redrawn.
set row_bottom 1e12
set row_top 0
foreach row [$block getRows] {
  set row_height [[$row getSite] getHeight]
  set site_width [[$row getSite] getWidth]
  set row_bottom [expr {min($row_bottom, [lindex [$row getOrigin] 1])}]
  set row_top [expr {max($row_top, [lindex [$row getOrigin] 1])}]
}
set levels [expr {($row_top - $row_bottom) / $row_height + 1}]

# Row segments by level, since macros cut a level into several rows
set segments [dict create]
foreach row [$block getRows] {
  dict lappend segments [expr {([lindex [$row getOrigin] 1] - $row_bottom) / $row_height}] $row
}
set busy [dict create]

proc mark {xlo ylo xhi yhi} {
  set first [expr {max(0, ($ylo - $::row_bottom) / $::row_height)}]
  set last [expr {min($::levels - 1, ($yhi - 1 - $::row_bottom) / $::row_height)}]
  for {set index $first} {$index <= $last} {incr index} {
    dict lappend ::busy $index [list $xlo $xhi]
  }
}

foreach inst [$block getInsts] {
  if {[$inst getName] in $moved || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    mark [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]
  } else {
    mark [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  mark [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc free {index xlo xhi} {
  set inside 0
  foreach row [dict get $::segments $index] {
    set box [$row getBBox]
    if {$xlo >= [$box xMin] && $xhi <= [$box xMax]} {
      set inside 1
    }
  }
  if {!$inside} {
    return 0
  }
  if {[dict exists $::busy $index]} {
    foreach span [dict get $::busy $index] {
      if {$xlo < [lindex $span 1] && $xhi > [lindex $span 0]} {
        return 0
      }
    }
  }
  return 1
}

# Nearest free span within 20 um, rows nearest first, then sites outward
proc place {inst x y} {
  set width [[$inst getMaster] getWidth]
  set reach [expr {20 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set home [expr {($y - $::row_bottom) / $::row_height}]
  set best {}
  for {set offset 0} {$offset * $::row_height <= $reach} {incr offset} {
    foreach index [list [expr {$home - $offset}] [expr {$home + $offset}]] {
      if {![dict exists $::segments $index]} {
        continue
      }
      set row [lindex [dict get $::segments $index] 0]
      set origin [lindex [$row getOrigin] 0]
      set site [expr {($x - $origin) / $::site_width}]
      for {set step 0} {$step * $::site_width <= $reach} {incr step} {
        foreach candidate [list [expr {$site - $step}] [expr {$site + $step}]] {
          set xlo [expr {$origin + $candidate * $::site_width}]
          if {[free $index $xlo [expr {$xlo + $width}]]} {
            set distance [expr {abs($xlo - $x) + $offset * $::row_height}]
            if {$best eq "" || $distance < [lindex $best 0]} {
              set best [list $distance $index $xlo]
            }
            break
          }
        }
        if {$best ne "" && $step * $::site_width >= [lindex $best 0]} {
          break
        }
      }
    }
    if {$best ne "" && $offset * $::row_height >= [lindex $best 0]} {
      break
    }
  }
  if {$best eq ""} {
    error "ECO: no free site within 20 um for [$inst getName]"
  }
  lassign $best distance index xlo
  set row [lindex [dict get $::segments $index] 0]
  $inst setOrient [$row getOrient]
  $inst setLocation $xlo [lindex [$row getOrigin] 1]
  $inst setPlacementStatus PLACED
  mark $xlo [lindex [$row getOrigin] 1] [expr {$xlo + [[$inst getMaster] getWidth]}] [expr {[lindex [$row getOrigin] 1] + $::row_height}]
  return $distance
}

# Each new buffer goes among its loads. They go last in, first placed, so that a buffer that drives
# another finds it placed.
set touched {}
foreach name [lreverse $moved] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: no instance $name"
  }
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  set target [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  set distance [place $inst {*}$target]
  puts "ECO: $name at [$inst getLocation], [format %.2f [expr {double($distance) / [$block getDbUnitsPerMicron]}]] um from its aim"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend touched [$net getName]
    }
  }
}
check_placement -verbose

# Routing of the touched nets
set touched [lsort -unique $touched]
foreach name $touched {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [llength $touched] nets to route again"
global_route -end_incremental

# The router's options as the flow's detailed route sets them
set arguments {}
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments OR_K -or_k 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route -output_drc $::env(REPORTS_DIR)/5_5_ecobuf_drc.rpt -verbose 1 {*}$arguments
if {![design_is_routed]} {
  error "ECO: nets are left unrouted"
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(RESULTS_DIR)/5_route.odb

# Parasitics of the routed result for the reports, after the database is written, since the
# extraction drops the router's patches from the database it has read
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_5_ecobuf.spef
