# Link controller, functional mode (ps, fF)

source /opt/signoff/sdc.tcl

# clocks
set core_period 1900
set tx_period   [expr {2 * $core_period}]
set rx_period   [expr {2 * $core_period}]
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_tx   -period $tx_period   [get_ports clk_tx]
create_clock -name clk_rx   -period $rx_period   [get_ports clk_rx]
set_clock_uncertainty -setup 25 [all_clocks]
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

# core user streams
set core_inputs  [get_ports {in_valid* in_data* in_last* out_ready*}]
set core_outputs [get_ports {in_ready* out_valid* out_data* out_last* out_error* lane_up* replay_count*}]
set outside [at_mean_arrival clk_core]
set_input_delay  {*}$outside -max [expr {0.40 * $core_period}] $core_inputs
set_input_delay  {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max [expr {0.40 * $core_period}] $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# transmit link: the pad mux takes tx_pos at the falling edge after its launch and tx_neg at the next rising edge
set outside [at_mean_arrival clk_tx]
set_output_delay {*}$outside -clock_fall -max [expr {0.20 * $tx_period}] [get_ports tx_pos*]
set_output_delay {*}$outside -clock_fall -min 0 [get_ports tx_pos*]
set_output_delay {*}$outside -max [expr {0.20 * $tx_period}] [get_ports tx_neg*]
set_output_delay {*}$outside -min 0 [get_ports tx_neg*]

# receive link, centre-aligned: rx_pos changes at the falling edge before its rising capture, rx_neg at the rising edge
set outside [at_mean_arrival clk_rx]
set_input_delay {*}$outside -clock_fall -max [expr {0.20 * $rx_period}] [get_ports rx_pos*]
set_input_delay {*}$outside -clock_fall -min [expr {0.05 * $rx_period}] [get_ports rx_pos*]
set_input_delay {*}$outside -max [expr {0.20 * $rx_period}] [get_ports rx_neg*]
set_input_delay {*}$outside -min [expr {0.05 * $rx_period}] [get_ports rx_neg*]

# receive status
set_output_delay {*}$outside -max [expr {0.40 * $rx_period}] [get_ports error_count*]
set_output_delay {*}$outside -min 0 [get_ports error_count*]

# scan ports, timed against the core clock; they carry data only in shift
set outside [at_mean_arrival clk_core]
set_input_delay  {*}$outside -max [expr {0.40 * $core_period}] [get_ports scan_in*]
set_input_delay  {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max [expr {0.40 * $core_period}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# resets
# Reset assertion is asynchronous and release is synchronized in each domain, so the port gets a bound and no hold.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
# Same for the transmit reset.
set_max_delay -ignore_clock_latency $tx_period -from [get_ports rst_tx_n]
set_false_path -hold -from [get_ports rst_tx_n]
# Same for the receive reset.
set_max_delay -ignore_clock_latency $rx_period -from [get_ports rst_rx_n]
set_false_path -hold -from [get_ports rst_rx_n]

# test controls
# scan_en and test_mode are held at 0 in this mode and are left free of case analysis,
# so their trees get a bound and no hold check.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {scan_en test_mode}]
set_false_path -hold -from [get_ports {scan_en test_mode}]

# clock crossings
set periods [dict create clk_core $core_period clk_tx $tx_period clk_rx $rx_period]
foreach from {clk_core clk_tx clk_rx} {
  foreach to {clk_core clk_tx clk_rx} {
    if {$from eq $to} continue
    set bound [expr {min([dict get $periods $from], [dict get $periods $to])}]
    # Gray pointers and synchronized flags: skew between bits stays under the faster period.
    set_max_delay -ignore_clock_latency $bound -from [get_clocks $from] -to [get_clocks $to]
    # The crossing is asynchronous, so no hold check.
    set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
  }
}

# scan hops
# SI and lockup-latch D pins are selected only while scan_en is 1, and every clock then runs at
# the 10 ns shift period, so their setup is checked in the shift mode. Here each hop is held only to
# a bound on its data path, the longest crossing bound, which a hop of a few hundred ps meets with
# room to spare, so repair never works on it. A bound rather than a false path keeps the hops that
# join two domains bounded like every other crossing. Hold stays timed, so the flow repairs shift hold.
set scan_hop_pins [get_pins -quiet -hierarchical */SI]
foreach latch [get_cells -quiet -hierarchical -filter "ref_name =~ D?Lx*"] {
  lappend scan_hop_pins {*}[get_pins -quiet -of_objects $latch -filter "lib_pin_name == D"]
}
if {[llength $scan_hop_pins]} {
  set_max_delay -ignore_clock_latency [tcl::mathfunc::max {*}[dict values $periods]] -to $scan_hop_pins
}
