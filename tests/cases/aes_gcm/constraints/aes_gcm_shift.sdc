# AES-GCM engine, shift mode (ps, fF)

source /opt/signoff/sdc.tcl

# functional periods, for the port budgets and crossing bounds
set core_period 2300
set bus_period  1000

# clocks at the shift period, in phase at their ports
set shift_period 10000
create_clock -name clk_core -period $shift_period [get_ports clk_core]
create_clock -name clk_bus  -period $shift_period [get_ports clk_bus]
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

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# scan ports; the clocks are in phase, so the core clock stands for both
set outside [at_mean_arrival clk_core]
set_input_delay  {*}$outside -max [expr {0.40 * $core_period}] [get_ports scan_in*]
set_input_delay  {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max [expr {0.40 * $core_period}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Functional ports keep their budgets, since D pins keep a hold check in shift.
set bus_inputs  [get_ports {in_valid in_type* in_bytes* in_data* out_ready}]
set bus_outputs [get_ports {in_ready out_valid out_tag out_fail out_bytes* out_data*}]
set outside [at_mean_arrival clk_bus]
set_input_delay  {*}$outside -max [expr {0.40 * $bus_period}] $bus_inputs
set_input_delay  {*}$outside -min 0 $bus_inputs
set_output_delay {*}$outside -max [expr {0.40 * $bus_period}] $bus_outputs
set_output_delay {*}$outside -min 0 $bus_outputs

# resets
# A reset pin reaches flops of both domains without a synchronizer in test mode, so it gets a
# bound and no hold. The pins also get an arrival at the core clock's edge, because core_up's D
# sees nothing but the two pins in this mode and would otherwise go untimed.
set_input_delay -clock clk_core 0 [get_ports {rst_core_n rst_bus_n}]
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
# Same for the bus reset.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_bus_n]
set_false_path -hold -from [get_ports rst_bus_n]

# clock crossings, bounded at the receiving registers' data pins
set fastest [expr {min($core_period, $bus_period)}]
# SDFHx1 keeps its hold check on D while SE is 1, and with the clocks in phase every functional
# crossing would then be timed for hold. Scan hops end on SI, so they stay timed between domains.
foreach {from to} {clk_core clk_bus clk_bus clk_core} {
  set receivers {}
  foreach pin [all_registers -clock $to -data_pins -edge_triggered] {
    if {[get_property $pin lib_pin_name] ni {SI SE}} {
      lappend receivers $pin
    }
  }
  if {![llength $receivers]} continue
  # Functional crossings keep their functional bound.
  set_max_delay -ignore_clock_latency $fastest -from [get_clocks $from] -to $receivers
  # The crossing is asynchronous in function, so no hold check in shift either.
  set_false_path -hold -from [get_clocks $from] -to $receivers
}
