# Before global routing: macros onto their tracks, and timing repair with the lower hold-buffer cap

source [file dirname [info script]]/macro_on_track.tcl
source [file dirname [info script]]/repair_cap.tcl
