# The hand-off SPEF read against the hand-off netlist, as an integrator reads the pair

foreach file $::env(HANDOFF_LIBS) {
  read_liberty $file
}
read_verilog $::env(HANDOFF_NETLIST)
link_design lundy_btr
# Every net, instance and pin that the SPEF names must be found in the netlist: the reader warns of
# each one it does not find, and the warnings are counted here (make also counts them in the log).
sta::redirect_string_begin
read_spef $::env(HANDOFF_SPEF)
set reading [sta::redirect_string_end]
set unmatched 0
foreach line [split $reading \n] {
  if {[string match -nocase "*not found*" $line]} {
    incr unmatched
    if {$unmatched <= 5} {
      puts "FAULT [string trim $line]"
    }
  }
}
puts "SPEF names not found in the netlist: $unmatched"

# A driver without parasitics is allowed only where its net has no load: the unread bus inputs and the
# tree builder's dummy loads (clkload*), whose outputs are open.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
set unannotated 0
set faults 0
foreach line [split $report \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  incr unannotated
  if {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
    set loads [expr {$net eq "" ? 0 : [llength [get_pins -quiet -of_objects $net]]}]
  } else {
    set net [get_nets -quiet -of_objects [get_pins $name]]
    set loads [expr {$net in {"" NULL} ? 0 : [llength [get_pins -of_objects $net]] - 1}]
  }
  if {$loads > 0} {
    puts "FAULT $name drives $loads pins without parasitics"
    incr faults
  }
}
puts [lindex [split [string trim $report] \n] 0]
puts "drivers without parasitics: $unannotated, of them with a load: $faults"
if {$faults > 0 || $unmatched > 0} {
  puts "handoff-spef: FAIL"
  exit 1
}
puts "handoff-spef: PASS"
