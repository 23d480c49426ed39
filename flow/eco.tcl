# Timing ECO on the routed database
# The flow last repaired timing at global route, and the extracted wires move slack by a few picoseconds
# either way. This round mends what extraction shows by threshold swaps only: the ASAP7 flavours of a
# cell share its outline and pins, so no cell moves and no wire changes. It starts from the router's
# output each time and writes the database that the finish stage reads.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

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

# Setup: faster flavours
# A swap marks the cell's nets for the global router, which needs its incremental mode open for that.
global_route -start_incremental
repair_timing -setup -setup_margin 2 -sequence vt_swap -skip_pin_swap -skip_gate_cloning \
  -skip_buffer_removal -skip_buffering -skip_size_down -match_cell_footprint -verbose

# Hold: slower flavours
# Each failing path's cells are swapped to the next slower flavour, nearest the endpoint first. A swap
# is made only where setup at every pin of the cell has 40 ps to spare, well above what one slower flavour
# costs, and never undone. After the swaps this session reports a setup miss of about 1 ns that a
# fresh session on the written database does not show, so the figures after it are only indicative.
set hold_margin 3
set setup_margin 40
proc slower {master} {
  foreach {from to} {_SL _L _L _R} {
    if {[regsub "_ASAP7_75t${from}\$" $master "_ASAP7_75t${to}" name]} {
      return $name
    }
  }
  return ""
}
proc endpoint_hold {pin} {
  set paths [find_timing_paths -to $pin -path_delay min -group_path_count 1]
  if {![llength $paths]} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}
# Path objects do not outlive a swap, so only pins and instances are kept.
set endpoints {}
foreach end_path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 1000 -endpoint_path_count 1] {
  lappend endpoints [get_property $end_path endpoint]
}
set swapped 0
set unmended {}
foreach endpoint $endpoints {
  set cells {}
  # Data path cells from the launching register on; the clock tree and the capturing register stay
  foreach path [find_timing_paths -to $endpoint -path_delay min -group_path_count 1] {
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
  foreach cell $cells {
    if {[endpoint_hold $endpoint] >= $hold_margin} {
      break
    }
    set master [get_property $cell ref_name]
    while {[set next [slower $master]] ne ""} {
      set library_cell [get_lib_cells -quiet */$next]
      set setup [tcl::mathfunc::min {*}[lmap pin [get_pins -of_objects $cell] {get_property $pin slack_max}]]
      if {![llength $library_cell] || $setup < $setup_margin} {
        break
      }
      replace_cell $cell [lindex $library_cell 0]
      incr swapped
      puts "ECO: [get_full_name $cell] $master -> $next, setup before [format %.1f $setup] ps"
      set master $next
      if {[endpoint_hold $endpoint] >= $hold_margin} {
        break
      }
    }
  }
  if {[endpoint_hold $endpoint] < 0} {
    lappend unmended [get_full_name $endpoint]
  }
}
puts "ECO: $swapped threshold swaps for hold, [llength $unmended] endpoints still below 0: [lrange $unmended 0 9]"

puts "ECO: after"
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 1 -fields {slew cap}
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
