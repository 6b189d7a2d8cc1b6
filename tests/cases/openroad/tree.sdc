# Functional constraints of the port buffer test netlist
create_clock -name clk -period 500 [get_ports clk]
set_input_delay 100 -clock clk [get_ports {din[*] en}]
set_output_delay 100 -clock clk [get_ports {dout[*]}]
