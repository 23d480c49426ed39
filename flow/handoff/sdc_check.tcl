# One mode at one corner in a fresh OpenSTA session, as an integrator reads the views: the hand-off
# netlist, the corner's Liberty, the hand-off SPEF and one SDC (HANDOFF_SDC: the hand-off's, or the
# flow's own for the comparison). It prints the figures that sdc_compare.py compares and writes the
# unconstrained endpoints to HANDOFF_OUT.

# The kit's Liberty has arcs from output ports, of which the reader warns at every cell
suppress_msg 1212
foreach file $::env(HANDOFF_LIBS) {
  read_liberty $file
}
read_verilog $::env(HANDOFF_NETLIST)
link_design lundy_btr
read_spef $::env(HANDOFF_SPEF)

# The flow's SDC is read as the hand-off SDC was written (sdc.tcl): the tree is built, the clocks are
# propagated after it, and in shift the case is on the scan flops. The hand-off SDC must carry all of that
# itself.
set flow_sdc [expr {$::env(HANDOFF_SDC_KIND) eq "flow"}]
if {$flow_sdc} {
  unset -nocomplain ::env(LUNDY_SCAN_EN_FREE) ::env(LUNDY_SCAN_EN_ON_FLOPS)
  if {$::env(HANDOFF_MODE) eq "shift"} {
    set ::env(LUNDY_SCAN_EN_ON_FLOPS) 1
  }
  set ::clock_tree_built 1
}
puts "SDC-READ-BEGIN"
read_sdc $::env(HANDOFF_SDC)
puts "SDC-READ-END"
if {$flow_sdc} {
  set_propagated_clock [all_clocks]
}
# A load set by the SDC is timed right only once the parasitics are read after it
read_spef $::env(HANDOFF_SPEF)

# Unconstrained endpoints, one a line
sta::redirect_file_begin $::env(HANDOFF_OUT)
check_setup -verbose -unconstrained_endpoints
sta::redirect_file_end

proc worst {side} {
  sta::redirect_string_begin
  report_worst_slack -$side -digits 4
  set text [sta::redirect_string_end]
  if {![regexp {worst slack(?: max| min)?\s+(-?[0-9.]+)\s*$} [string trim $text] -> slack]} {
    error "no worst slack in: $text"
  }
  return $slack
}

set clocks [llength [all_clocks]]
set propagated 0
foreach clock [all_clocks] {
  if {[get_property $clock is_propagated]} {
    incr propagated
  }
}
puts [format "SDC-CHECK mode=%s corner=%s sdc=%s setup=%s hold=%s clocks=%d propagated=%d" \
  $::env(HANDOFF_MODE) $::env(HANDOFF_CORNER) $::env(HANDOFF_SDC_KIND) [worst max] [worst min] $clocks $propagated]
