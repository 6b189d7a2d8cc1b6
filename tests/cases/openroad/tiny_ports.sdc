# Constraints of the tiny test netlist after its clock tree, with budgets on the scan ports
create_clock -name clk_a -period 500 [get_ports clk_a]
create_clock -name clk_b -period 600 [get_ports clk_b]
set_propagated_clock [all_clocks]
set_clock_groups -asynchronous -group clk_a -group clk_b

# Functional ports
set_input_delay 100 -clock clk_a [get_ports {din[*] en}]
set_output_delay 100 -clock clk_a [get_ports {dout[0] dout[1] dout[2]}]
set_output_delay 100 -clock clk_b [get_ports {dout[3] sync_out}]

# Scan ports
# The minimum delay on scan_in[1] covers the gated clock of its first flop at the fast corner
# but not at the slow one. scan_out[0] asks for 130 ps of hold after the edge, more than its
# last flop gives, and scan_out[1] for 2 ns, more than eight delay cells can give, so that
# hop stays short in every round.
set_input_delay -max 200 -clock clk_a [get_ports {scan_in[0] scan_in[1]}]
set_input_delay -min 0 -clock clk_a [get_ports {scan_in[0]}]
set_input_delay -min 120 -clock clk_a [get_ports {scan_in[1]}]
set_output_delay -max 200 -clock clk_a [get_ports {scan_out[0] scan_out[1]}]
set_output_delay -min -130 -clock clk_a [get_ports {scan_out[0]}]
set_output_delay -min -2000 -clock clk_a [get_ports {scan_out[1]}]
