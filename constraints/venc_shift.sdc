# CLOCKS
# Both clocks shift at 25 MHz. They stay asynchronous, since each chain is
# loaded from its own clock pin.
# The crossings and asynchronous inputs keep the bound of one core period of
# the speed grade (constraints/venc_grade_*.sdc, read first).
if {![info exists clk_period]} {
  error "venc_shift.sdc: clk_period is unset, read a speed grade's constraints first"
}
set shift_period 40.0
set crossing_bound $clk_period

create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name apb_pclk -period $shift_period [get_ports apb_pclk]

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# TEST CONTROLS
# Shift mode holds scan_en high, which selects the scan data of every flop,
# opens every clock gate and keeps every SRAM disabled.
set_case_analysis 1 [get_ports scan_en]
# test_mode bypasses the reset synchronizers, so rst_n and apb_presetn reach
# the flops directly.
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk apb_pclk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.015 [all_outputs]
set_max_fanout 8 [current_design]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival apb_pclk]
set port_share [expr {0.4 * $shift_period}]

# Ports timed to clk
set core_inputs [get_ports {pix_valid pix_sof pix_data[*] msk_valid msk_sof msk_data[*] out_ready tst_en tst_sel[*] tst_addr[*] tst_men tst_wen tst_ren tst_din[*] tst_bm[*] scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {pix_ready msk_ready out_valid out_eof out_data[*] tst_dout[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max $port_share $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max $port_share $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# Ports timed to apb_pclk, scan chain 7 among them
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[7]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[7]}]
set_input_delay {*}$apb_outside -max $port_share $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs
set_output_delay {*}$apb_outside -max $port_share $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# ASYNCHRONOUS RESETS
# rst_n and apb_presetn drive the flop resets directly in test mode and have no
# phase relation to the shift clocks. Each is bounded to one core period, and
# hold is not checked.
set reset_inputs [get_ports {rst_n apb_presetn}]
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# CLOCK CROSSINGS
# Every path between clk and apb_pclk ends on a two-flop synchronizer or on a
# held word that a synchronized flag qualifies. Each is bounded to one core
# period, and hold is not checked because the clocks have no phase relation.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
