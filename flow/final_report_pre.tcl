# Final report hooks

# The L-shaped die leaves system obstructions over the notch that cannot be deleted (ODB-1111),
# while the stock report deletes every obstruction before it writes the DEF. Skip those.
if { [info commands ::odb::dbObstruction_destroy_every] eq "" } {
  rename ::odb::dbObstruction_destroy ::odb::dbObstruction_destroy_every
  proc ::odb::dbObstruction_destroy { obstruction } {
    if { [$obstruction isSystemReserved] } {
      return
    }
    ::odb::dbObstruction_destroy_every $obstruction
  }
}

# No name may read as a path through a module instance that does not exist, or the SPEF written here
# would not match the netlist (flat_names.tcl; the clock-tree stage escapes the tree builder's copies)
source [file join [file dirname [info script]] flat_names.tcl]
set flat_names_left [flat_names_find [ord::get_db_block]]
if {[llength $flat_names_left] > 0} {
  error "Flat names: [llength $flat_names_left] names with an unescaped slash outside any module instance, such as [lindex $flat_names_left 0]"
}
puts "Flat names: every name with a slash lies in a module instance"
