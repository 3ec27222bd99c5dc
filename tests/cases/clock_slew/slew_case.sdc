# Clock slew case constraints

set clock_path_transition 100
create_clock -name clk -period 1250 [get_ports clk]
set_max_transition -clock_path $clock_path_transition [get_clocks clk]
set_input_delay -clock clk 0 [get_ports d]
set_output_delay -clock clk 0 [get_ports q]
