# Scan flops: every DFFHQN becomes the SDFH of the same drive and flavour.
# scan_replace crashes on asap7, so the swap is done on the database. The asynchronous flops of the
# core reset synchronizer have no scan twin and stay off the chains.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $name -> drive flavour]} {
    continue
  }
  set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_${flavour}"]
  if {$scan_master eq "NULL"} {
    error "No scan twin for $name"
  }
  # swapMaster needs equal pin lists, so the scan flop replaces the flop under the same name
  set inst_name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $inst_name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

set left 0
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]] && ![regexp {^DFFASRHQN} [[$inst getMaster] getName]]} {
    incr left
  }
}
puts "Scan swap: $swapped flops now SDFH, $left other flops left"
if {$left} {
  error "Flops without a scan twin are left in the netlist"
}

# Each swapped flop is a new instance, so the exceptions that named its pins lost them and would be
# written out as blankets (a crossing bound on every path from the clock). The constraints are read
# again on the new netlist before the stage writes its SDC.
sta::clear_sta
read_sdc $::env(LUNDY_SDC)
