# Functional constraints of the tiny test netlist
create_clock -name clk_a -period 500 [get_ports clk_a]
create_clock -name clk_b -period 600 [get_ports clk_b]
set_clock_groups -asynchronous -group clk_a -group clk_b

set_input_delay 100 -clock clk_a [get_ports {din[*] en}]
set_output_delay 100 -clock clk_a [get_ports {dout[0] dout[1] dout[2]}]
set_output_delay 100 -clock clk_b [get_ports {dout[3] sync_out}]
