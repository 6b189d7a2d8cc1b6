# Constraints of the tiny test netlist after its clock tree, with a scan-in budget that its gated flop misses
create_clock -name clk_a -period 500 [get_ports clk_a]
create_clock -name clk_b -period 600 [get_ports clk_b]
set_propagated_clock [all_clocks]
set_clock_groups -asynchronous -group clk_a -group clk_b

# Functional ports
set_input_delay 100 -clock clk_a [get_ports {din[*] en}]
set_output_delay 100 -clock clk_a [get_ports {dout[0] dout[1] dout[2]}]
set_output_delay 100 -clock clk_b [get_ports {dout[3] sync_out}]

# Scan ports
# scan_in[1] brings its data at the edge at both corners, while its first flop's clock comes
# through a gate, so the hop is short of hold by about the gate's latency at the fast corner.
set_input_delay -max 200 -clock clk_a [get_ports {scan_in[0] scan_in[1]}]
set_input_delay -min 0 -clock clk_a [get_ports {scan_in[0] scan_in[1]}]
set_output_delay -max 200 -clock clk_a [get_ports {scan_out[0] scan_out[1]}]
set_output_delay -min 0 -clock clk_a [get_ports {scan_out[0] scan_out[1]}]
