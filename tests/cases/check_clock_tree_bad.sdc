# One register behind a long buffer chain, and one with no clock
create_clock -name clk -period 100 [get_ports clk]
set_input_delay -clock clk 10 [get_ports d]
set_output_delay -clock clk 10 [get_ports q]
