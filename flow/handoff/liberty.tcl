# Timing model of lundy_btr in one mode at one corner

# write_timing_model counts an input's driving cell into every arc, and the top brings its own driver,
# so the board driver of the ports SDC is left out here.
proc set_driving_cell {args} {}

# In shift the case of scan_en goes on the scan flops' SE pins, not on the port. OpenSTA passes no clock
# through an ICG whose SE is held at 1, which would leave the chains through gated registers without arcs.
if {$::env(HANDOFF_MODE) eq "shift"} {
  set ::handoff_scan_en_on_flops 1
}

source [file join [file dirname [info script]] load.tcl]

# Ports without a model arc
# In func the scan ports are idle and core_rst_n is asynchronous, and in shift the tester holds the
# functional ports and scan_en. Their bounds in the SDC only keep the paths short inside the block, so the
# model leaves them out instead of turning them into setup arcs.
set untimed_inputs {}
set untimed_outputs {}
foreach port [get_ports *] {
  set name [get_name $port]
  set direction [get_property $port direction]
  if {$name in {hclk pll_ref_clk test_clk} || $direction ni {input output}} {
    continue
  }
  set scan [expr {[string match scan_in* $name] || [string match scan_out* $name]}]
  if {$::env(HANDOFF_MODE) eq "func" ? ($scan || $name eq "core_rst_n") : !$scan} {
    if {$direction eq "input"} {
      lappend untimed_inputs $port
    } else {
      lappend untimed_outputs $port
    }
  }
}
if {[llength $untimed_inputs]} {
  set_false_path -from $untimed_inputs
}
if {[llength $untimed_outputs]} {
  set_false_path -to $untimed_outputs
}

set model $::env(HANDOFF_OUT).stock
write_timing_model -library_name [file rootname [file tail $::env(HANDOFF_OUT)]] -cell_name lundy_btr $model

# Arcs dropped
# write_timing_model gives an output its clock-to-output arcs whatever its constraints, so those of the
# untimed outputs are dropped here. It also gives the forwarded clock arcs from core_clk_out to itself,
# which no reader can use. Its latency from the core clock is in the integration notes.
set untimed_names [lmap port $untimed_outputs {get_name $port}]
set input [open $model]
set output [open $::env(HANDOFF_OUT) w]
set pin ""
set depth 0
set group_depth -1
set dropped 0
while {[gets $input line] >= 0} {
  set words [string trim $line]
  if {[regexp {^pin\("?([^")]+)"?\)} $words -> name]} {
    set pin $name
  }
  if {$group_depth < 0 && ($pin eq "core_clk_out" || $pin in $untimed_names) && $words eq "timing() \{"} {
    set group_depth $depth
    set group {}
  }
  incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
  if {$group_depth < 0} {
    puts $output $line
    continue
  }
  lappend group $line
  if {$depth <= $group_depth} {
    set group_depth -1
    if {$pin in $untimed_names || [regexp {related_pin : "core_clk_out"} [join $group \n]]} {
      incr dropped
    } else {
      puts $output [join $group \n]
    }
  }
}
close $input
close $output
file delete $model
puts "Arcs dropped: $dropped, on core_clk_out and [llength $untimed_names] untimed outputs"
