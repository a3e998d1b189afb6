create_clock -name clk -period 8.51 [get_ports clk]
create_clock -name apb_pclk -period 40.0 [get_ports apb_pclk]
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay
