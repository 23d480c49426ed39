# The hand-off SPEF read onto the database, as the flow's own sessions read it (ECO views, timing models,
# port tables). The database keeps the hierarchy, so a name whose slash is not escaped is looked up as a
# path through module instances, and the reader warns of each one it does not find.

foreach file $::env(HANDOFF_LIBS) {
  read_liberty $file
}
read_db $::env(HANDOFF_ODB)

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
puts "SPEF names not found in the database: $unmatched"
if {$unmatched > 0} {
  puts "handoff-spef-db: FAIL"
  exit 1
}
puts "handoff-spef-db: PASS"
