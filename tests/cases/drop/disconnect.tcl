# Copy of a stitched database with the scan input of one chained flop left open, named in
# DROP_BROKEN_FLOP (a file, since the name holds backslashes)

read_db $::env(DROP_IN_ODB)
set handle [open $::env(DROP_BROKEN_FLOP)]
set name [string trim [read $handle]]
close $handle
set inst [[ord::get_db_block] findInst $name]
if {$inst eq "NULL"} { error "disconnect.tcl: no instance $name" }
[$inst findITerm SI] disconnect
write_db $::env(DROP_OUT_ODB)
