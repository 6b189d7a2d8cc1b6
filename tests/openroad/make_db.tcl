# Places the tiny test netlist and writes build/tcl_tests/tiny_place.odb
source [file join [file dirname [file normalize [info script]]] setup.tcl]

read_lef [file join $platform lef asap7_tech_1x_201209.lef]
read_lef [file join $platform lef asap7sc7p5t_28_R_1x_220121a.lef]
read_kit_liberty
read_verilog [file join $case_dir tiny.v]
link_design tiny
read_sdc [file join $case_dir tiny.sdc]

initialize_floorplan -utilization 30 -aspect_ratio 1 -core_space 1.08 -site asap7sc7p5t
source [file join $platform openRoad make_tracks.tcl]
place_pins -hor_layers M4 -ver_layers M5
global_placement -density 0.5
detailed_placement
check_placement
write_db [file join $work_dir tiny_place.odb]
puts "TEST PASSED"
