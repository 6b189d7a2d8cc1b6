# Link controller, shift mode (ps, fF)

source /opt/signoff/sdc.tcl

# functional periods, for the port budgets and crossing bounds
set core_period 1900
set tx_period   [expr {2 * $core_period}]
set rx_period   [expr {2 * $core_period}]

# clocks at the shift period, in phase at their ports
set shift_period 10000
create_clock -name clk_core -period $shift_period [get_ports clk_core]
create_clock -name clk_tx   -period $shift_period [get_ports clk_tx]
create_clock -name clk_rx   -period $shift_period [get_ports clk_rx]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# shift
# test_mode bypasses the reset synchronizers, so every flop's reset comes from its pin.
set_case_analysis 1 [get_ports test_mode]
# scan_en selects SI on every scan flop.
set_case_analysis 1 [get_ports scan_en]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM has only a typical view, so its own delays get 10% either way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_256x32]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# scan ports; the clocks are in phase, so the core clock stands for all three
set outside [at_mean_arrival clk_core]
set_input_delay  {*}$outside -max [expr {0.40 * $core_period}] [get_ports scan_in*]
set_input_delay  {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max [expr {0.40 * $core_period}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Functional ports keep their budgets, since D pins keep a hold check in shift.
set core_inputs  [get_ports {in_valid* in_data* in_last* out_ready*}]
set core_outputs [get_ports {in_ready* out_valid* out_data* out_last* out_error* lane_up* replay_count*}]
set_input_delay  {*}$outside -max [expr {0.40 * $core_period}] $core_inputs
set_input_delay  {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max [expr {0.40 * $core_period}] $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs
set outside [at_mean_arrival clk_tx]
set_output_delay {*}$outside -clock_fall -max [expr {0.20 * $tx_period}] [get_ports tx_pos*]
set_output_delay {*}$outside -clock_fall -min 0 [get_ports tx_pos*]
set_output_delay {*}$outside -max [expr {0.20 * $tx_period}] [get_ports tx_neg*]
set_output_delay {*}$outside -min 0 [get_ports tx_neg*]
set outside [at_mean_arrival clk_rx]
set_input_delay {*}$outside -clock_fall -max [expr {0.20 * $rx_period}] [get_ports rx_pos*]
set_input_delay {*}$outside -clock_fall -min [expr {0.05 * $rx_period}] [get_ports rx_pos*]
set_input_delay {*}$outside -max [expr {0.20 * $rx_period}] [get_ports rx_neg*]
set_input_delay {*}$outside -min [expr {0.05 * $rx_period}] [get_ports rx_neg*]
set_output_delay {*}$outside -max [expr {0.40 * $rx_period}] [get_ports error_count*]
set_output_delay {*}$outside -min 0 [get_ports error_count*]

# resets
# A reset pin reaches flops without a synchronizer in test mode, so it gets a bound and no hold.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
# Same for the transmit reset.
set_max_delay -ignore_clock_latency $tx_period -from [get_ports rst_tx_n]
set_false_path -hold -from [get_ports rst_tx_n]
# Same for the receive reset.
set_max_delay -ignore_clock_latency $rx_period -from [get_ports rst_rx_n]
set_false_path -hold -from [get_ports rst_rx_n]

# clock crossings, bounded at the receiving registers' data pins
# SDFHx1 keeps its hold check on D while SE is 1, and with the clocks in phase every functional
# crossing would then be timed for hold. Scan hops end on SI, so they stay timed between domains.
set periods [dict create clk_core $core_period clk_tx $tx_period clk_rx $rx_period]
foreach to {clk_core clk_tx clk_rx} {
  # D pins of the flops and the SRAMs' inputs, since a FIFO's storage feeds an SRAM directly
  set receivers {}
  foreach pin [all_registers -clock $to -data_pins -edge_triggered] {
    if {[get_property $pin lib_pin_name] ni {SI SE}} {
      lappend receivers $pin
    }
  }
  foreach from {clk_core clk_tx clk_rx} {
    if {$from eq $to || ![llength $receivers]} continue
    set bound [expr {min([dict get $periods $from], [dict get $periods $to])}]
    # Functional crossings keep their functional bound.
    set_max_delay -ignore_clock_latency $bound -from [get_clocks $from] -to $receivers
    # The crossing is asynchronous in function, so no hold check in shift either.
    set_false_path -hold -from [get_clocks $from] -to $receivers
  }
}
