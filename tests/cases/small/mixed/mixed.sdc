# Mixed test block, functional mode (ps, fF)

# clocks
set a_period 600
set b_period 700
set c_period 800
create_clock -name clk_a -period $a_period [get_ports clk_a]
create_clock -name clk_b -period $b_period [get_ports clk_b]
create_clock -name clk_c -period $c_period [get_ports clk_c]
# clk_a divided by two, at the buffer after the divider flop
create_generated_clock -name clk_div -source [get_ports clk_a] -divide_by 2 [get_pins u_div_buf/Y]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM has only a typical view, so its own delays get 10% either way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_256x32]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# clk_a ports
set_input_delay  -clock clk_a -max [expr {0.40 * $a_period}] [get_ports {a_valid a_data[*]}]
set_input_delay  -clock clk_a -min 0 [get_ports {a_valid a_data[*]}]
set_output_delay -clock clk_a -max [expr {0.40 * $a_period}] [get_ports {a_result[*]}]
set_output_delay -clock clk_a -min 0 [get_ports {a_result[*]}]
set_output_delay -clock clk_div -max [expr {0.40 * $a_period}] [get_ports {a_div_count[*]}]
set_output_delay -clock clk_div -min 0 [get_ports {a_div_count[*]}]

# clk_b ports
set_input_delay  -clock clk_b -max [expr {0.40 * $b_period}] [get_ports {b_data[*]}]
set_input_delay  -clock clk_b -min 0 [get_ports {b_data[*]}]
set_output_delay -clock clk_b -max [expr {0.40 * $b_period}] [get_ports {b_result[*]}]
set_output_delay -clock clk_b -min 0 [get_ports {b_result[*]}]

# clk_c ports
set_input_delay  -clock clk_c -max [expr {0.40 * $c_period}] [get_ports {c_enable c_trim}]
set_input_delay  -clock clk_c -min 0 [get_ports {c_enable c_trim}]
set_output_delay -clock clk_c -max [expr {0.40 * $c_period}] [get_ports {c_result[*]}]
set_output_delay -clock clk_c -min 0 [get_ports {c_result[*]}]

# reset
# rst_n clears the three reset synchronizers asynchronously and their release is synchronized in
# each domain, so the port gets a bound and no hold check. The zero input delay starts the bound.
set_input_delay -clock clk_a 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency $a_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# test controls
# scan_en and test_mode stay at 0 in this mode and are left free of case analysis, so their trees
# get a bound and no hold check, started by a zero input delay as for the reset.
set_input_delay -clock clk_a 0 [get_ports {scan_en test_mode}]
set_max_delay -ignore_clock_latency $a_period -from [get_ports {scan_en test_mode}]
set_false_path -hold -from [get_ports {scan_en test_mode}]

# scan ports, timed against clk_a; they carry data only in shift
set_input_delay  -clock clk_a -max [expr {0.40 * $a_period}] [get_ports scan_in*]
set_input_delay  -clock clk_a -min 0 [get_ports scan_in*]
set_output_delay -clock clk_a -max [expr {0.40 * $a_period}] [get_ports scan_out*]
set_output_delay -clock clk_a -min 0 [get_ports scan_out*]

# crossings from clk_a (with clk_div) to clk_b
# The request toggle enters the two-stage synchronizer and the held word a_send_q is sampled into
# b_word_q two clk_b cycles later at the earliest, so one clk_b period bounds both.
set_max_delay -ignore_clock_latency $b_period -from [get_clocks {clk_a clk_div}] -to [get_clocks clk_b]
# Asynchronous, so no hold check.
set_false_path -hold -from [get_clocks {clk_a clk_div}] -to [get_clocks clk_b]

# crossings from clk_b to clk_c
# The request toggle enters the three-stage synchronizer and b_send_q is sampled into c_word_q
# three clk_c cycles later at the earliest, so one clk_b period bounds both.
set_max_delay -ignore_clock_latency $b_period -from [get_clocks clk_b] -to [get_clocks clk_c]
# Asynchronous, so no hold check.
set_false_path -hold -from [get_clocks clk_b] -to [get_clocks clk_c]

# crossings from clk_c to clk_a (with clk_div)
# Only the acknowledge toggle crosses, into a two-stage synchronizer, bounded by the faster period.
set_max_delay -ignore_clock_latency $a_period -from [get_clocks clk_c] -to [get_clocks {clk_a clk_div}]
# Asynchronous, so no hold check.
set_false_path -hold -from [get_clocks clk_c] -to [get_clocks {clk_a clk_div}]

# crossings in the other directions
# No logic crosses from clk_b to clk_a, from clk_a to clk_c or from clk_c to clk_b. The pairs are
# bounded all the same, so that a crossing added later is never timed as synchronous.
set_max_delay -ignore_clock_latency $a_period -from [get_clocks clk_b] -to [get_clocks {clk_a clk_div}]
# Asynchronous, so no hold check.
set_false_path -hold -from [get_clocks clk_b] -to [get_clocks {clk_a clk_div}]
# Bounded by the faster period, as above.
set_max_delay -ignore_clock_latency $a_period -from [get_clocks {clk_a clk_div}] -to [get_clocks clk_c]
# Asynchronous, so no hold check.
set_false_path -hold -from [get_clocks {clk_a clk_div}] -to [get_clocks clk_c]
# Bounded by the faster period, as above.
set_max_delay -ignore_clock_latency $b_period -from [get_clocks clk_c] -to [get_clocks clk_b]
# Asynchronous, so no hold check.
set_false_path -hold -from [get_clocks clk_c] -to [get_clocks clk_b]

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
