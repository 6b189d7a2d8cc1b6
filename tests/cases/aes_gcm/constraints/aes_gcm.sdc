# AES-GCM engine, functional mode (ps, fF)

source /opt/signoff/sdc.tcl

# clocks
set core_period 2300
set bus_period  1000
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_bus  -period $bus_period  [get_ports clk_bus]
set_clock_uncertainty -setup 25 [all_clocks]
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

# bus streams
set bus_inputs  [get_ports {in_valid in_type* in_bytes* in_data* out_ready}]
set bus_outputs [get_ports {in_ready out_valid out_tag out_fail out_bytes* out_data*}]
set outside [at_mean_arrival clk_bus]
set_input_delay  {*}$outside -max [expr {0.40 * $bus_period}] $bus_inputs
set_input_delay  {*}$outside -min 0 $bus_inputs
set_output_delay {*}$outside -max [expr {0.40 * $bus_period}] $bus_outputs
set_output_delay {*}$outside -min 0 $bus_outputs

# scan ports, timed against the core clock; they carry data only in shift
set outside [at_mean_arrival clk_core]
set_input_delay  {*}$outside -max [expr {0.40 * $core_period}] [get_ports scan_in*]
set_input_delay  {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max [expr {0.40 * $core_period}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# resets
# Each reset pin is asserted asynchronously and released through a synchronizer in both domains,
# so it gets a bound and no hold. The bound is the core period, since the test-mode bypass, which
# this mode leaves free, takes the pin straight into the core's clear logic.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
# Same for the bus reset.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_bus_n]
set_false_path -hold -from [get_ports rst_bus_n]

# test controls
# scan_en and test_mode are held at 0 in this mode and are left free of case analysis,
# so their trees get a bound and no hold check.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {scan_en test_mode}]
set_false_path -hold -from [get_ports {scan_en test_mode}]

# clock crossings
set fastest [expr {min($core_period, $bus_period)}]
foreach {from to} {clk_core clk_bus clk_bus clk_core} {
  # Gray pointers, the core-up level and the FIFO storage read in the other domain: skew
  # between bits stays under the faster period.
  set_max_delay -ignore_clock_latency $fastest -from [get_clocks $from] -to [get_clocks $to]
  # The crossing is asynchronous, so no hold check.
  set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}

# scan hops
# An SI pin that is still tied low is no hop yet, and a bound on it would match no path.
set scan_hop_pins {}
foreach pin [get_pins -quiet -hierarchical */SI] {
  set tied 0
  foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
    if {[string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} {
      set tied 1
    }
  }
  if {!$tied} {
    lappend scan_hop_pins $pin
  }
}
foreach latch [get_cells -quiet -hierarchical -filter "ref_name =~ D?Lx*"] {
  lappend scan_hop_pins {*}[get_pins -quiet -of_objects $latch -filter "lib_pin_name == D"]
}
# SI and lockup-latch D pins are selected only while scan_en is 1, when both clocks run at the
# 10 ns shift period, so their setup is checked in the shift mode. Here each hop is held only to
# the longer period, which a hop of a few hundred ps meets with room to spare, and hold stays
# timed, so the flow repairs shift hold.
if {[llength $scan_hop_pins]} {
  set_max_delay -ignore_clock_latency [expr {max($core_period, $bus_period)}] -to $scan_hop_pins
}
