# Timing ECO on the routed database
# The flow last repaired timing at global route, and the extracted wires move slack by a few picoseconds
# either way. This round mends what extraction shows by threshold swaps only: the ASAP7 flavours of a
# cell share its outline and pins, so no cell moves and no wire changes. The swaps are made with
# replace_cell, because repair_timing's own swaps deleted the routing of the nets they touched. It
# starts from the router's output each time, and eco_apply.tcl writes the database that the finish
# stage reads.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]

# Extracted parasitics, read for each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
}

puts "ECO: before"
report_worst_slack -max
report_worst_slack -min

# Margins in ps: what a swap must reach, and what the other check must keep at every pin of the cell
set setup_target 2
set hold_target 3
set setup_spare 40
set hold_spare 20

# A swap changes the graph, so path objects are never kept across one; pins and instances are.
# A swap is never undone: after a swap back, the session's figures were wrong.
# A swap marks the cell's nets for the global router, which needs its incremental mode open for that.
global_route -start_incremental

proc flavour {master direction} {
  set order {_R _L _SL}
  if {![regexp {^(.*_ASAP7_75t)(_R|_L|_SL)$} $master -> stem flavour]} {
    return ""
  }
  set index [expr {[lsearch $order $flavour] + ($direction eq "faster" ? 1 : -1)}]
  if {$index < 0 || $index >= [llength $order]} {
    return ""
  }
  return $stem[lindex $order $index]
}

proc end_slack {pin delay} {
  set paths [find_timing_paths -to $pin -path_delay $delay -group_path_count 1]
  if {![llength $paths]} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

# Cells of the worst path to an endpoint, from the launching register on, nearest the endpoint first
proc path_cells {endpoint delay} {
  set cells {}
  foreach path [find_timing_paths -to $endpoint -path_delay $delay -group_path_count 1] {
    set start [get_property $path startpoint]
    set on_data 0
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {$pin eq $start} {
        set on_data 1
      }
      if {!$on_data || $pin eq $endpoint || [get_property $pin is_port]} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      if {[lsearch -exact $cells $cell] < 0} {
        set cells [linsert $cells 0 $cell]
      }
    }
  }
  return $cells
}

proc cell_slack {cell property} {
  return [tcl::mathfunc::min 1e9 {*}[lmap pin [get_pins -of_objects $cell] {get_property $pin $property}]]
}

# Swaps the cells of each endpoint's path one flavour at a time until the endpoint meets its target.
# check: setup or hold; spare: the slack that the other check must keep at the cell's pins.
proc mend {endpoints check target spare {allowed {}}} {
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  set direction [expr {$check eq "setup" ? "faster" : "slower"}]
  set other [expr {$check eq "setup" ? "slack_min" : "slack_max"}]
  set swaps 0
  set unmended {}
  foreach endpoint $endpoints {
    foreach cell [path_cells $endpoint $delay] {
      if {[end_slack $endpoint $delay] >= $target} {
        break
      }
      if {[llength $allowed] && ![dict exists $allowed [get_full_name $cell]]} {
        continue
      }
      set master [get_property $cell ref_name]
      while {[set next [flavour $master $direction]] ne ""} {
        set library_cell [get_lib_cells -quiet */$next]
        set kept [cell_slack $cell $other]
        if {![llength $library_cell] || $kept < $spare} {
          break
        }
        replace_cell $cell [lindex $library_cell 0]
        incr swaps
        puts "ECO: $check [get_full_name $cell] $master -> $next, [string range $other 6 end] slack before [format %.1f $kept] ps"
        set master $next
        if {[end_slack $endpoint $delay] >= $target} {
          break
        }
      }
    }
    if {[end_slack $endpoint $delay] < 0} {
      lappend unmended [get_full_name $endpoint]
    }
  }
  puts "ECO: $swaps swaps for $check, [llength $unmended] endpoints still below 0: [lrange $unmended 0 9]"
}

proc failing {delay target} {
  set endpoints {}
  foreach path [find_timing_paths -path_delay $delay -slack_max $target -group_path_count 1000 -endpoint_path_count 1] {
    lappend endpoints [get_property $path endpoint]
  }
  return $endpoints
}

# Functional mode: setup by faster flavours, then hold by slower ones
mend [failing max $setup_target] setup $setup_target $hold_spare
mend [failing min $hold_target] hold $hold_target $setup_spare

# Shift mode: hold by slower flavours, on cells whose functional setup has the spare
# The functional setup slack of every cell is taken first, since the shift constraints replace the
# functional ones in this session.
set functional_setup {}
foreach cell [get_cells *] {
  if {[cell_slack $cell slack_max] >= $setup_spare} {
    dict set functional_setup [get_full_name $cell] 1
  }
}
sta::clear_sta
if {[info exists ::clock_arrival::referenced]} {
  set ::clock_arrival::referenced {}
}
set ::clock_tree_built 1
read_sdc $::env(LUNDY_SHIFT_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
}
puts "ECO: shift mode"
report_worst_slack -min
mend [failing min $hold_target] hold $hold_target -1e9 $functional_setup
report_worst_slack -min

# The swaps go onto the router's database in a plain session of its own, since extract_parasitics
# drops the router's patches from the database it has read (sign-off then found 30,000 M2 minimum-area
# misses and 9 M2 shapes missing from the GDS).
set swaps_file $::env(RESULTS_DIR)/5_4_eco_swaps.txt
set stream [open $swaps_file w]
foreach inst [[ord::get_db_block] getInsts] {
  puts $stream "[$inst getName]\t[[$inst getMaster] getName]"
}
close $stream
exec openroad -no_init -no_splash -exit [file join [file dirname [info script]] eco_apply.tcl] >@ stdout 2>@ stderr
