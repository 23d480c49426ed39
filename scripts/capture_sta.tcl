# Capture-mode timing at one corner, run by scripts/capture_sta, which sets the CAPTURE_* variables

foreach name {CAPTURE_ODB CAPTURE_CORNER CAPTURE_LIBS CAPTURE_SDC CAPTURE_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "CAPTURE ERROR $name is not set"
    exit 2
  }
}
set corner $::env(CAPTURE_CORNER)
set report [open $::env(CAPTURE_REPORT) w]
proc say {text} {
  puts $text
  puts $::report $text
}
proc section {title} {
  say ""
  say "== $title"
}
proc result {name status figure} {
  say [format "RESULT %-34s %-5s %s" "$name/$::corner" $status $figure]
}

# Libraries and database
foreach lib $::env(CAPTURE_LIBS) {
  if {![file exists $lib]} {
    puts "CAPTURE ERROR no Liberty file $lib"
    exit 2
  }
  read_liberty $lib
}
read_db $::env(CAPTURE_ODB)
set block [ord::get_db_block]

# A clock tree is built when the tree builder's buffers are in the database
set tree_buffers 0
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    incr tree_buffers
  }
}
set ::clock_tree_built [expr {$tree_buffers > 0}]

# Parasitics: given, extracted from the routing, or estimated from the placement. They come first, as
# in sign-off, since the port budgets count from the mean register arrival measured as the constraints
# are read.
set routed_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    incr routed_nets
  }
}
if {[info exists ::env(CAPTURE_SPEF)] && $::env(CAPTURE_SPEF) ne ""} {
  read_spef $::env(CAPTURE_SPEF)
  set parasitics "read from $::env(CAPTURE_SPEF)"
} elseif {$routed_nets > 0} {
  # The extraction annotates the database only, so the timer gets the wires through a SPEF
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set own_spef [file rootname $::env(CAPTURE_REPORT)].spef
  write_spef $own_spef
  read_spef $own_spef
  set parasitics "extracted from the routing of $routed_nets nets into $own_spef"
} else {
  source [file join [file dirname [info script]] .. flow layer_rc.tcl]
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}

# Constraints
read_sdc $::env(CAPTURE_SDC)
if {[info exists ::env(CAPTURE_EXTRA_SDC)] && $::env(CAPTURE_EXTRA_SDC) ne ""} {
  read_sdc $::env(CAPTURE_EXTRA_SDC)
  set extra "extra constraints from $::env(CAPTURE_EXTRA_SDC)"
} else {
  set extra "no extra constraints"
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
# The estimate is made again once the clocks are known, for the clock nets' own wire model
if {$parasitics eq "estimated from the placement"} {
  estimate_parasitics -placement
}

section "Session ($corner)"
say "database $::env(CAPTURE_ODB)"
say "constraints $::env(CAPTURE_SDC), $extra"
say "parasitics $parasitics"
if {$::clock_tree_built} {
  say "clocks propagated through the built tree ($tree_buffers tree buffers)"
} else {
  say "NOTE: no clock tree is built, so the clocks are ideal. The two trees have no skew between them here,"
  say "NOTE: and the slack below means little for the paths between them. Judge this mode after clock tree synthesis."
}

# Registers and macros on each tree, found forward from the clock mux outputs through buffers,
# inverters and clock gates
proc tree_sinks {root} {
  set sinks [dict create]
  set drivers [list $root]
  while {[llength $drivers]} {
    set drivers [lassign $drivers driver]
    foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $driver] -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      set master [get_property $cell ref_name]
      set load_pin [lindex [split [get_full_name $load] /] end]
      if {[regexp {^(ICG|BUF|INV|HB|CKINV)} $master]} {
        if {[regexp {^ICG} $master] && $load_pin ne "CLK"} {
          continue
        }
        lappend drivers {*}[get_pins -quiet -of_objects $cell -filter "direction == output"]
      } elseif {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master] && $load_pin eq "CLK"} {
        dict set sinks [get_full_name $cell] $cell
      } elseif {[regexp {^(fake|lundy_pll)} $master]} {
        dict set sinks [get_full_name $cell] $cell
      }
    }
  }
  return $sinks
}

# The mux output is the output of a mux cell that leaves the mux and reaches the most registers; the
# select inverter's output leaves it too, through its buffer
proc mux_output {prefix} {
  set best ""
  set best_count 0
  foreach cell [get_cells -quiet $prefix/*] {
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
      set leaves 0
      foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"] {
        if {![string match $prefix/* [get_full_name $load]]} {
          set leaves 1
        }
      }
      if {[llength [get_ports -quiet -of_objects [get_nets -quiet -of_objects $pin]]]} {
        set leaves 1
      }
      if {!$leaves} {
        continue
      }
      set count [dict size [tree_sinks $pin]]
      if {$best eq "" || $count > $best_count} {
        set best $pin
        set best_count $count
      }
    }
  }
  return $best
}
set core_root [mux_output u_core_clock_mux]
set hclk_root [mux_output u_hclk_mux]
if {$core_root eq "" || $hclk_root eq ""} {
  say "CAPTURE ERROR the output of a clock mux was not found (core: '$core_root', hclk: '$hclk_root')"
  exit 2
}
set core_sinks [tree_sinks $core_root]
set hclk_sinks [tree_sinks $hclk_root]
if {![dict size $core_sinks] || ![dict size $hclk_sinks]} {
  say "CAPTURE ERROR a clock tree reaches no register (core: [dict size $core_sinks], hclk: [dict size $hclk_sinks])"
  exit 2
}
section "Clock trees ($corner)"
say "core tree from [get_full_name $core_root]: [dict size $core_sinks] registers and macros"
say "hclk tree from [get_full_name $hclk_root]: [dict size $hclk_sinks] registers and macros"

# Every path end with its slack, in the session's time unit (ps)
proc path_rows {paths} {
  set rows {}
  foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    lappend rows [list [get_property $path slack] $start $end]
  }
  return [lsort -real -index 0 $rows]
}
proc owner {pin_name} {
  return [join [lrange [split $pin_name /] 0 end-1] /]
}
set ends_limit 200000

# Setup and hold over all paths
set failed 0
foreach {check delay} {setup max hold min} {
  section "All paths, $check ($corner)"
  set paths [find_timing_paths -path_delay $delay -group_path_count $ends_limit -endpoint_path_count 1 -slack_max -0.001]
  set worst [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  if {![llength $worst]} {
    say "no timed path"
    result "$check/all" FAIL "no timed path"
    incr failed
    continue
  }
  set worst_slack [tcl::mathfunc::min {*}[lmap path $worst {get_property $path slack}]]
  say [format "worst slack %.1f ps, %d endpoints below 0 ps" $worst_slack [llength $paths]]
  report_checks -path_delay $delay -group_path_count 10 -endpoint_path_count 1 -format end > $::env(CAPTURE_REPORT).part
  report_checks -path_delay $delay -group_path_count 1 -fields {slew cap fanout} -digits 1 >> $::env(CAPTURE_REPORT).part
  set text [read [set stream [open $::env(CAPTURE_REPORT).part]]]
  close $stream
  file delete $::env(CAPTURE_REPORT).part
  say [string trimright $text]
  set status [expr {$worst_slack < 0 || [llength $paths] ? "FAIL" : "PASS"}]
  if {$status eq "FAIL"} {
    incr failed
  }
  result "$check/all" $status [format "%.1f ps worst, %d failing endpoints" $worst_slack [llength $paths]]
}

# Paths between the trees, each endpoint with its worst path
foreach {direction from_sinks to_sinks} [list hclk_to_core $hclk_sinks $core_sinks core_to_hclk $core_sinks $hclk_sinks] {
  foreach {check delay} {setup max hold min} {
    section "Crossing paths $direction, $check ($corner)"
    set paths [find_timing_paths -from [dict values $from_sinks] -to [dict values $to_sinks] \
                 -path_delay $delay -group_path_count $ends_limit -endpoint_path_count 1 -unique_paths_to_endpoint]
    set rows {}
    foreach row [path_rows $paths] {
      lassign $row slack start end
      if {[dict exists $from_sinks [owner $start]] && [dict exists $to_sinks [owner $end]]} {
        lappend rows $row
      }
    }
    if {![llength $rows]} {
      say "no path found"
      result "$check/$direction" FAIL "no crossing path found"
      incr failed
      continue
    }
    say [format "%10s  %-60s %s" "slack ps" startpoint endpoint]
    set negative 0
    foreach row $rows {
      lassign $row slack start end
      say [format "%10.1f  %-60s %s" $slack $start $end]
      if {$slack < 0} {
        incr negative
      }
    }
    set worst_slack [lindex $rows 0 0]
    set status [expr {$negative ? "FAIL" : "PASS"}]
    if {$negative} {
      incr failed
    }
    result "$check/$direction" $status [format "%.1f ps worst over %d endpoints, %d negative" $worst_slack [llength $rows] $negative]
  }
}

# Unconstrained endpoints; the forwarded clock is no data endpoint
section "Unconstrained endpoints ($corner)"
check_setup -verbose -unconstrained_endpoints -no_clock > $::env(CAPTURE_REPORT).part
set text [read [set stream [open $::env(CAPTURE_REPORT).part]]]
close $stream
file delete $::env(CAPTURE_REPORT).part
set listed 0
set unconstrained {}
foreach line [split $text "\n"] {
  if {[regexp {Warning: There (is|are) \d+ (unconstrained endpoint|unclocked register)} $line -> verb kind]} {
    set listed 1
    continue
  }
  if {$listed && [regexp {^\s+(\S+)$} $line -> endpoint]} {
    if {$endpoint ne "core_clk_out"} {
      lappend unconstrained "$kind $endpoint"
    }
  } else {
    set listed 0
  }
}
foreach entry $unconstrained {
  say $entry
}
set crossing_unconstrained 0
foreach entry $unconstrained {
  set name [owner [lindex $entry end]]
  if {[dict exists $core_sinks $name] || [dict exists $hclk_sinks $name]} {
    incr crossing_unconstrained
  }
}
set status [expr {[llength $unconstrained] ? "FAIL" : "PASS"}]
if {[llength $unconstrained]} {
  incr failed
}
result unconstrained $status "[llength $unconstrained] endpoints, $crossing_unconstrained on the two trees"

section "End ($corner)"
say "capture_sta $corner: $failed failed items"
close $report
exit [expr {$failed ? 1 : 0}]
