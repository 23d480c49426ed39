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
file delete -force {*}[glob -nocomplain $results/5_5_ecobuf_edits*.txt] $results/5_5_ecobuf_setup_barred.txt

proc view_command {mode corner actions database spef edits prefix} {
  return [list env LUNDY_ECO_MODE=$mode LUNDY_ECO_CORNER=$corner LUNDY_ECO_ACTIONS=$actions \
    LUNDY_ECO_DB=$database LUNDY_ECO_SPEF=$spef LUNDY_ECO_EDITS=$edits LUNDY_ECO_PREFIX=$prefix \
    LUNDY_ECO_SETUP_BARRED=$::results/5_5_ecobuf_setup_barred.txt \
    openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit $::view_script]
}
proc view_log {mode corner step round} {
  return $::env(LOG_DIR)/5_5_ecobuf_${mode}_${corner}_$step[expr {$round > 1 ? "_$round" : ""}].log
}

# Rounds
# The port budgets count from the register nearest the mean clock arrival, and the routed edits move
# that register's arrival by a few ps, so a port path that the views left at the target can miss once
# the result is routed (shift at FF, -5.00 ps on an ingress input). Each round after the first mends
# what the reports of the last one show, on the routed result of that round.
# The typical view's clock-pin slew step comes first, so that the later views time its buffers.
set views {
  {func typical clock_slew} {func slow {slew skew setup hold}} {func fast {slew hold}} {func typical hold}
  {shift typical hold} {shift slow hold} {shift fast hold}
  {capture slow hold} {capture fast hold}
}
set report_views {
  {func slow} {func typical} {func fast}
  {shift slow} {shift typical} {shift fast}
  {capture slow} {capture fast}
}
set most_rounds 3
set database $results/5_4_eco.odb
set spef $results/5_4_eco.spef
for {set round 1} {$round <= $most_rounds} {incr round} {
  # Views that list edits, in turn
  # The slow functional view comes first, since it bars the endpoints that lack setup spare.
  set edits_file $results/5_5_ecobuf_edits[expr {$round > 1 ? "_$round" : ""}].txt
  set prefix [expr {$round > 1 ? "ecobuf_r${round}_" : "ecobuf_"}]
  foreach view $views {
    lassign $view mode corner actions
    set log [view_log $mode $corner mend $round]
    exec {*}[view_command $mode $corner $actions $database $spef $edits_file $prefix] > $log 2>@ stderr
    puts [exec grep -E {^ECO} $log]
  }
  set edits {}
  if {[file exists $edits_file]} {
    set stream [open $edits_file]
    set edits [split [string trim [read $stream]] \n]
    close $stream
  }
  puts "ECO round $round: [llength $edits] edits"
  if {[llength $edits] == 0} {
    break
  }

  # Edits, placement and routing; a later round starts from a copy of the last round's result
  if {$round > 1} {
    file copy -force $results/5_route.odb $results/5_5_ecobuf_round[expr {$round - 1}].odb
    set database $results/5_5_ecobuf_round[expr {$round - 1}].odb
  }
  set apply_log $::env(LOG_DIR)/5_5_ecobuf_apply[expr {$round > 1 ? "_$round" : ""}].log
  exec env LUNDY_ECO_EDITS=$edits_file LUNDY_ECO_INPUT=$database openroad -no_init -no_splash \
    -threads $::env(NUM_CORES) -exit $apply_script > $apply_log 2>@ stderr
  puts [exec grep -E {^ECO|DRT-0198|violations\.$} $apply_log]

  # Every view on the routed result, which holds the edits, four at a time to stay within some 15 GB
  for {set first 0} {$first < [llength $report_views]} {incr first 4} {
    set jobs {}
    foreach view [lrange $report_views $first [expr {$first + 3}]] {
      lassign $view mode corner
      set command [view_command $mode $corner report $results/5_route.odb $results/5_5_ecobuf.spef {} $prefix]
      lappend jobs "[join $command] > [view_log $mode $corner report $round] 2>&1 &"
    }
    exec sh -c "[join $jobs { }] wait"
  }
  set clean 1
  foreach view $report_views {
    lassign $view mode corner
    set log [view_log $mode $corner report $round]
    if {[catch {exec grep -E {^ECO view .* after} $log} line]} {
      error "ECO: the $mode $corner report did not finish (see $log)"
    }
    puts $line
    if {![regexp {hold (-?[0-9.]+) ps, ([0-9]+) slew pins} $line -> hold slew_pins]} {
      error "ECO: no hold or slew figure in: $line"
    }
    if {$hold < 0 || $slew_pins > 0} {
      set clean 0
    }
    if {$corner eq "typical"} {
      if {![regexp {, ([0-9]+) clock pins over} $line -> clock_pins]} {
        error "ECO: no clock-pin slew figure in: $line"
      }
      if {$clock_pins > 0} {
        set clean 0
      }
    }
  }
  if {$clean} {
    break
  }
  set database $results/5_route.odb
  set spef $results/5_5_ecobuf.spef
}
puts "ECO: [expr {min($round, $most_rounds)}] rounds"
