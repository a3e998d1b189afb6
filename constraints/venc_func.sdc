# CLOCKS
# The core period is the speed grade's (constraints/venc_grade_*.sdc, read
# first). The port budgets below stay in ns whatever the grade.
if {![info exists clk_period]} {
  error "venc_func.sdc: clk_period is unset, read a speed grade's constraints first"
}
set apb_period 40.0
set crossing_bound $clk_period

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name apb_pclk -period $apb_period [get_ports apb_pclk]

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# TEST CONTROLS
# Scan shift and the reset bypass are off in functional mode. The layout flow
# sets VENC_SCAN_FREE to leave scan_en free, so that shift paths are timed and
# repaired for hold together with the functional ones. test_mode stays at 0
# there too, since it is static in every mode.
if {![info exists ::env(VENC_SCAN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
}
set_case_analysis 0 [get_ports test_mode]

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
set core_share [expr {0.4 * $clk_period}]

# Pixel interface
set pixel_inputs [get_ports {pix_valid pix_sof pix_data[*]}]
set_input_delay {*}$core_outside -max 3.4 $pixel_inputs
set_input_delay {*}$core_outside -min 0.0 $pixel_inputs
set_output_delay {*}$core_outside -max 3.4 [get_ports pix_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports pix_ready]

# Mask interface
set mask_inputs [get_ports {msk_valid msk_sof msk_data[*]}]
set_input_delay {*}$core_outside -max 4.3 $mask_inputs
set_input_delay {*}$core_outside -min 0.0 $mask_inputs
set_output_delay {*}$core_outside -max 4.3 [get_ports msk_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports msk_ready]

# Compressed stream
set stream_outputs [get_ports {out_valid out_eof out_data[*]}]
set_input_delay {*}$core_outside -max 3.8 [get_ports out_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports out_ready]
set_output_delay {*}$core_outside -max 3.8 $stream_outputs
set_output_delay {*}$core_outside -min 0.0 $stream_outputs

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 16.0 $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs
set_output_delay {*}$apb_outside -max 16.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# SRAM test port, scan and test controls
# Scan chain 7 shifts on apb_pclk, so its ports take that clock's share.
set test_inputs [get_ports {tst_en tst_sel[*] tst_addr[*] tst_men tst_wen tst_ren tst_din[*] tst_bm[*] scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set test_outputs [get_ports {tst_dout[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max $core_share $test_inputs
set_input_delay {*}$core_outside -min 0.0 $test_inputs
set_output_delay {*}$core_outside -max $core_share $test_outputs
set_output_delay {*}$core_outside -min 0.0 $test_outputs
set apb_share [expr {0.4 * $apb_period}]
set_input_delay {*}$apb_outside -max $apb_share [get_ports {scan_in[7]}]
set_input_delay {*}$apb_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_outside -max $apb_share [get_ports {scan_out[7]}]
set_output_delay {*}$apb_outside -min 0.0 [get_ports {scan_out[7]}]

# ASYNCHRONOUS RESETS
# rst_n and apb_presetn assert at any time and release through two-flop
# synchronizers, so they carry no port delay. Each is bounded to one core
# period, and hold is not checked because the release has no phase relation
# to either clock.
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
