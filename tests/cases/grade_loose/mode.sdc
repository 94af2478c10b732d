create_clock -name pix_clk -period 909 [get_ports pix_clk]
source tests/cases/grade_loose/grade.tcl
