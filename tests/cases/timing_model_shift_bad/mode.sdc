create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]

# scan_en holds the clock gate of the second register open
set_case_analysis 1 [get_ports scan_en]

set_load 5 [all_outputs]

set_input_delay -max 3000 -clock clk [get_ports din]
set_input_delay -min 0 -clock clk [get_ports din]
set_output_delay -max 3000 -clock clk [get_ports dout]
set_output_delay -min 0 -clock clk [get_ports dout]
