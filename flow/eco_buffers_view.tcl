# One view of the buffer ECO: a mode at one corner, timed as sign-off times it, run by eco_buffers.tcl

set mode $::env(LUNDY_ECO_MODE)
set corner $::env(LUNDY_ECO_CORNER)
set actions $::env(LUNDY_ECO_ACTIONS)
set ::eco_prefix [expr {[info exists ::env(LUNDY_ECO_PREFIX)] && $::env(LUNDY_ECO_PREFIX) ne "" ? $::env(LUNDY_ECO_PREFIX) : "ecobuf_"}]
foreach lib $::env([dict get {slow SLOW_LIB_FILES typical TYPICAL_LIB_FILES fast FAST_LIB_FILES} $corner]) {
  read_liberty $lib
}
read_db $::env(LUNDY_ECO_DB)
set block [ord::get_db_block]

# Parasitics, then constraints, as sign-off reads them
read_spef $::env(LUNDY_ECO_SPEF)
set ::env(LUNDY_SCAN_EN_ON_FLOPS) [expr {$mode eq "shift"}]
set ::clock_tree_built 1
read_sdc [dict get [list func $::env(LUNDY_SDC) shift $::env(LUNDY_SHIFT_SDC) capture $::env(LUNDY_CAPTURE_SDC)] $mode]
set_propagated_clock [all_clocks]

# Edits of the earlier views
# They come after the parasitics, so that the extracted nets keep theirs. The new nets have none, which
# leaves out the new wires' delay and so understates what a buffer adds to hold.
set edits_file $::env(LUNDY_ECO_EDITS)
set edits {}
if {$edits_file ne "" && [file exists $edits_file]} {
  set stream [open $edits_file]
  while {[gets $stream line] >= 0} {
    lappend edits [split $line \t]
  }
  close $stream
}

proc one_pin {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    error "ECO: no single pin $name"
  }
  return $pin
}

proc apply_edit {edit} {
  lassign $edit kind name master buffer
  set loads [lrange $edit 4 end]
  set library_cell [lindex [get_lib_cells -quiet */$master] 0]
  if {$library_cell eq ""} {
    error "ECO: no cell $master"
  }
  switch $kind {
    buffer {
      insert_buffer -buffer_cell $library_cell -load_pins [one_pin $name] -buffer_name $buffer -net_name ${buffer}net
    }
    repeater {
      insert_buffer -buffer_cell $library_cell -load_pins [lmap load $loads {one_pin $load}] -buffer_name $buffer \
        -net_name ${buffer}net
    }
    default {
      error "ECO: unknown edit $edit"
    }
  }
}

foreach edit $edits {
  apply_edit $edit
}

proc worst {delay} {
  return [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd $delay]]]
}

proc capture {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error $message
  }
  return $text
}

proc slew_pins {} {
  set pins {}
  foreach line [split [capture {report_check_types -max_slew -violators -max_count 100000}] \n] {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}
# Clock-pin slew: sign-off's clock check holds the clock pins of the registers and clock gates (not the
# macros') to 60 ps at the typical corner. This step buffers only the pins over it, less 2 ps for
# rounding: a buffer costs its own delay in the clock's skew, and an untouched net keeps its
# extraction, while a pin that the routed edits push over is mended by the next round. With 10 ps of
# margin a trial layout of the mended RTL buffered a synchronizer flop at 54.4 ps, 126 um from its hclk
# leaf, and the buffer put it 29 ps later at SS, the hclk registers' skew going from 22.6 to 51.8 ps.
set clock_slew_limit 60
set clock_slew_margin 2
proc clock_slew_pins {threshold} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_memory] || [get_property $cell is_macro]} {
      continue
    }
    if {[get_property $pin slew_max] > $threshold} {
      lappend pins [get_full_name $pin]
    }
  }
  return $pins
}
proc clock_slew_figure {} {
  if {$::corner ne "typical"} {
    return ""
  }
  return ", [llength [clock_slew_pins $::clock_slew_limit]] clock pins over $::clock_slew_limit ps"
}
puts "ECO view $mode $corner: before setup [worst max] ps, hold [worst min] ps, [llength [slew_pins]] slew pins[clock_slew_figure]"

# Margins: slew in ps below the limit that a net's loads must keep, slack in ps that a buffered
# endpoint must reach for hold and keep for setup at the slow corner, and the most buffers an endpoint takes
set slew_margin 20
set hold_target 5
set setup_spare 40
set most_buffers 4
set buffer_master BUFx2_ASAP7_75t_R
set repeater_master BUFx12f_ASAP7_75t_SL
set new_edits {}

proc end_slack {pin delay} {
  set paths [find_timing_paths -to $pin -path_delay $delay -group_path_count 1]
  if {![llength $paths]} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

proc failing {delay target} {
  set endpoints {}
  foreach path [find_timing_paths -path_delay $delay -slack_max $target -group_path_count 100000 -endpoint_path_count 1] {
    lappend endpoints [get_full_name [get_property $path endpoint]]
  }
  return $endpoints
}

# Slew: a repeater ahead of the far loads of each net with a load over the tightened limit
# The misses sit at the far end of long nets that drive clusters of large gates, where the wire's
# resistance and the loads' capacitance set the slew, and a larger driver gained little. The loads whose
# slew is over half the limit go behind a repeater, which the apply step places among them.
if {"slew" in $actions} {
  # The kit's Liberty sets the limit, and the constraints set none, so the tighter limit is the
  # design's for this step only
  regexp -line {^\S+\s+([0-9.]+)\s+[0-9.]+\s+-?[0-9.]+} [capture {report_check_types -max_slew -max_count 1}] -> library_limit
  set limit [expr {$library_limit - $slew_margin}]
  set_max_transition $limit [current_design]
  set nets {}
  foreach pin [slew_pins] {
    set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
    if {$net ne ""} {
      dict set nets [get_full_name $net] 1
    }
  }
  set_max_transition $library_limit [current_design]
  foreach net [dict keys $nets] {
    set far {}
    foreach load [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
      if {[get_property $load slew_max] > $library_limit / 2} {
        lappend far [get_full_name $load]
      }
    }
    set index [llength [concat $edits $new_edits]]
    set edit [concat [list repeater $net $repeater_master ${::eco_prefix}${index}_] $far]
    apply_edit $edit
    lappend new_edits $edit
    puts "ECO: slew on $net, a repeater ahead of [llength $far] loads"
  }
}

# Clock-pin slew: a buffer beside each register or clock gate whose clock pin is over the limit at the
# typical corner, so that the long wire ends at the buffer's input, which the check does
# not judge. In the layout of d73fa48 a register 40 um from the other 13 loads of its leaf buffer had
# 72.0 ps where they had 32 ps; a buffer beside it moved the register's clock arrival by less than 9 ps
# at every corner, timed with the new net's pin loads only, since it has no parasitics here.
set clock_slew_master BUFx2_ASAP7_75t_L
if {"clock_slew" in $actions} {
  set buffered 0
  foreach name [clock_slew_pins [expr {$clock_slew_limit - $clock_slew_margin}]] {
    set pin [one_pin $name]
    set before [get_property $pin slew_max]
    set index [llength [concat $edits $new_edits]]
    set edit [list buffer $name $clock_slew_master ${::eco_prefix}${index}_]
    apply_edit $edit
    lappend new_edits $edit
    incr buffered
    puts [format "ECO: clock slew %.1f ps at %s, a buffer beside it, now %.1f ps" $before $name \
      [get_property [one_pin $name] slew_max]]
  }
  puts "ECO: $buffered clock pins buffered for slew"
}

# Setup: a delay buffer ahead of the clock pin of each register that still misses setup at the slow
# corner after the threshold swaps, where every path that the register launches keeps the buffer's
# delay and the spare, and its own hold at the slow corner keeps twice the spare. In the layout of
# 213312b one product bit of the demapper's multiplier missed by 3.1 ps after the swaps.
set skew_master BUFx2_ASAP7_75t_L
set skew_delay 30
if {"skew" in $actions} {
  set skewed 0
  foreach endpoint [failing max 0] {
    set pin [one_pin $endpoint]
    if {[get_property $pin is_port]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set clock [get_pins -quiet "[get_full_name $cell]/CLK"]
    if {[llength $clock] != 1} {
      puts "ECO: setup at $endpoint, no clock pin to delay"
      continue
    }
    set launched 1e9
    foreach out [get_pins -of_objects $cell -filter "direction == output"] {
      set launched [expr {min($launched, [get_property $out slack_max])}]
    }
    set own_hold [end_slack $pin min]
    if {$launched < $skew_delay + $setup_spare || $own_hold < 2 * $setup_spare} {
      puts [format "ECO: setup at %s, clock not delayed: launched paths %.1f ps, own hold %.1f ps" \
        $endpoint $launched $own_hold]
      continue
    }
    set index [llength [concat $edits $new_edits]]
    set edit [list buffer [get_full_name $clock] $skew_master ${::eco_prefix}${index}_]
    apply_edit $edit
    lappend new_edits $edit
    incr skewed
    puts [format "ECO: setup at %s, a buffer ahead of its clock pin, slack now %.2f ps" $endpoint [end_slack $pin max]]
  }
  puts "ECO: $skewed clock pins delayed for setup"
}

# Setup: endpoints without the spare at the slow corner take no hold buffer, written by the func slow
# view, which every other view reads
set barred_file $::env(LUNDY_ECO_SETUP_BARRED)
if {"setup" in $actions} {
  set stream [open $barred_file w]
  foreach endpoint [failing max $setup_spare] {
    puts $stream $endpoint
  }
  close $stream
}

# Hold: delay buffers ahead of each failing endpoint
if {"hold" in $actions} {
  set barred [dict create]
  set stream [open $barred_file]
  while {[gets $stream line] >= 0} {
    dict set barred $line 1
  }
  close $stream
  set inserted 0
  set unmended {}
  foreach endpoint [failing min $hold_target] {
    set pin [one_pin $endpoint]
    if {[get_property $pin is_port] || [dict exists $barred $endpoint]} {
      lappend unmended $endpoint
      continue
    }
    set count 0
    while {[end_slack $pin min] < $hold_target && $count < $most_buffers} {
      set index [llength [concat $edits $new_edits]]
      set edit [list buffer $endpoint $buffer_master ${::eco_prefix}${index}_]
      apply_edit $edit
      lappend new_edits $edit
      incr count
      incr inserted
    }
    puts "ECO: hold at $endpoint, $count buffers, slack now [format %.2f [end_slack $pin min]] ps"
    if {[end_slack $pin min] < 0} {
      lappend unmended $endpoint
    }
  }
  puts "ECO: $inserted hold buffers, [llength $unmended] endpoints still below 0 or barred: [lrange $unmended 0 9]"
}
puts "ECO view $mode $corner: after setup [worst max] ps, hold [worst min] ps, [llength [slew_pins]] slew pins[clock_slew_figure]"

if {$edits_file ne ""} {
  set stream [open $edits_file a]
  foreach edit $new_edits {
    puts $stream [join $edit \t]
  }
  close $stream
}
