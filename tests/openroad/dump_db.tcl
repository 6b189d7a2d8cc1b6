# Writes the sorted dump and the instance order of ALNASL_DUMP_ODB
source [file join [file dirname [file normalize [info script]]] setup.tcl]
read_db $::env(ALNASL_DUMP_ODB)
set file [open $::env(ALNASL_DUMP_ODB).dump w]
puts $file [design_dump]
close $file
set file [open $::env(ALNASL_DUMP_ODB).order w]
puts $file [join [lmap inst [[ord::get_db_block] getInsts] {$inst getName}] \n]
close $file
exit
