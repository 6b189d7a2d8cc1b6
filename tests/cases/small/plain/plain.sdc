# Plain test block, functional mode (ps, fF)

# clock
set period 800
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ports
set data_inputs [get_ports {rst in_valid in_data[*]}]
set data_outputs [get_ports {out_word[*] out_count[*]}]
set_input_delay  -clock clk -max [expr {0.40 * $period}] $data_inputs
set_input_delay  -clock clk -min 0 $data_inputs
set_output_delay -clock clk -max [expr {0.40 * $period}] $data_outputs
set_output_delay -clock clk -min 0 $data_outputs

# test controls
# scan_en and test_mode stay at 0 in this mode and are left free of case analysis, so their trees
# get a bound and no hold check. The zero input delay starts the bound.
set_input_delay -clock clk 0 [get_ports {scan_en test_mode}]
set_max_delay -ignore_clock_latency $period -from [get_ports {scan_en test_mode}]
set_false_path -hold -from [get_ports {scan_en test_mode}]

# scan ports; they carry data only in shift
set_input_delay  -clock clk -max [expr {0.40 * $period}] [get_ports scan_in*]
set_input_delay  -clock clk -min 0 [get_ports scan_in*]
set_output_delay -clock clk -max [expr {0.40 * $period}] [get_ports scan_out*]
set_output_delay -clock clk -min 0 [get_ports scan_out*]

# scan hops
# SI pins and lockup-latch inputs carry data only while scan_en is 1, at the shift period, so their
# setup belongs to the shift mode. Hold stays timed here.
set scan_hop_pins [get_pins -quiet -hierarchical */SI]
foreach latch [get_cells -quiet -hierarchical -filter "ref_name =~ D?Lx*"] {
  lappend scan_hop_pins {*}[get_pins -quiet -of_objects $latch -filter "direction == input"]
}
if {[llength $scan_hop_pins]} {
  set_false_path -setup -to $scan_hop_pins
}
