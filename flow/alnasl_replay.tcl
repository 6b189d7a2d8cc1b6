# Replays a change list of alnasl-scan on the pass's input database (REPLAY_START, REPLAY_CHANGES)
# and writes the result to REPLAY_ODB

# The edit layer works on the database alone, so no Liberty or SDC is read.
read_db $::env(REPLAY_START)

source [file join [file dirname [file normalize [info script]]] .. tcl alnasl alnasl.tcl]
set start [clock milliseconds]
alnasl_replay -changes $::env(REPLAY_CHANGES)
puts [format "alnasl_replay: %s took %.1f s" $::env(REPLAY_CHANGES) [expr {([clock milliseconds] - $start) / 1000.0}]]

write_db $::env(REPLAY_ODB)
