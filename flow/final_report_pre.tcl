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
