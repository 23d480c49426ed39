# Buffer ECO on the routed database, after the threshold swaps
# Some misses are left that no swap can mend: hold on paths through cells already at the slowest
# flavour (an input port's buffer into its first register), and slew on nets whose driver the
# global-route timing repair loaded with clones. Views in turn, one mode at one corner each as sign-off
# times them, list larger drivers and delay buffers ahead of the failing endpoints. One session then
# makes the edits on 5_4_eco.odb, places the new and resized cells in free sites without moving any
# other cell, and routes the touched nets incrementally. The routed result is extracted and every view
# is reported.
set results $::env(RESULTS_DIR)
set view_script [file join [file dirname [info script]] eco_buffers_view.tcl]
set apply_script [file join [file dirname [info script]] eco_buffers_apply.tcl]
set edits_file $results/5_5_ecobuf_edits.txt
file delete -force $edits_file $results/5_5_ecobuf_setup_barred.txt

proc view_command {mode corner actions database spef edits} {
  return [list env LUNDY_ECO_MODE=$mode LUNDY_ECO_CORNER=$corner LUNDY_ECO_ACTIONS=$actions \
    LUNDY_ECO_DB=$database LUNDY_ECO_SPEF=$spef LUNDY_ECO_EDITS=$edits \
    LUNDY_ECO_SETUP_BARRED=$::results/5_5_ecobuf_setup_barred.txt \
    openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit $::view_script]
}
proc view_log {mode corner step} {
  return $::env(LOG_DIR)/5_5_ecobuf_${mode}_${corner}_$step.log
}

# Views that list edits, in turn
# The slow functional view comes first, since it bars the endpoints that lack setup spare.
set views {
  {func slow {slew setup hold}} {func fast {slew hold}} {func typical hold}
  {shift typical hold} {shift slow hold} {shift fast hold}
  {capture slow hold} {capture fast hold}
}
foreach view $views {
  lassign $view mode corner actions
  set log [view_log $mode $corner mend]
  exec {*}[view_command $mode $corner $actions $results/5_4_eco.odb $results/5_4_eco.spef $edits_file] > $log 2>@ stderr
  puts [exec grep -E {^ECO} $log]
}
set stream [open $edits_file]
set edits [split [string trim [read $stream]] \n]
close $stream
puts "ECO: [llength $edits] edits"

# Edits, placement and routing
exec env LUNDY_ECO_EDITS=$edits_file openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit $apply_script \
  > $::env(LOG_DIR)/5_5_ecobuf_apply.log 2>@ stderr
puts [exec grep -E {^ECO|DRT-0198|violations\.$} $::env(LOG_DIR)/5_5_ecobuf_apply.log]

# Every view on the routed result, which holds the edits, four at a time to stay within some 15 GB
set report_views {
  {func slow} {func typical} {func fast}
  {shift slow} {shift typical} {shift fast}
  {capture slow} {capture fast}
}
for {set first 0} {$first < [llength $report_views]} {incr first 4} {
  set jobs {}
  foreach view [lrange $report_views $first [expr {$first + 3}]] {
    lassign $view mode corner
    set command [view_command $mode $corner report $results/5_route.odb $results/5_5_ecobuf.spef {}]
    lappend jobs "[join $command] > [view_log $mode $corner report] 2>&1 &"
  }
  exec sh -c "[join $jobs { }] wait"
}
foreach view $report_views {
  lassign $view mode corner
  set log [view_log $mode $corner report]
  if {[catch {exec grep -E {^ECO view .* after} $log} line]} {
    error "ECO: the $mode $corner report did not finish (see $log)"
  }
  puts $line
}
