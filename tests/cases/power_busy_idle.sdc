create_clock -name clk -period 8.51 [get_ports clk]
set_input_delay 1.0 -clock clk [get_ports {scan_en enable d[*]}]
set_output_delay 1.0 -clock clk [get_ports {q[*]}]
