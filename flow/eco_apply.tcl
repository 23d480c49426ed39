# The ECO's threshold swaps onto the router's database, which no extraction has touched
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
set block [ord::get_db_block]
set stream [open $::env(RESULTS_DIR)/5_4_eco_swaps.txt]
set swaps 0
while {[gets $stream line] >= 0} {
  lassign [split $line \t] name master_name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: no instance $name in the routed database"
  }
  if {[[$inst getMaster] getName] eq $master_name} {
    continue
  }
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "ECO: no master $master_name"
  }
  puts "ECO: [$inst getName] [[$inst getMaster] getName] -> $master_name"
  $inst swapMaster $master
  incr swaps
}
close $stream
puts "ECO: $swaps swaps applied"
# The buffer stage (flow/eco_buffers.tcl) reads it and writes 5_route.odb
write_db $::env(RESULTS_DIR)/5_4_eco.odb
