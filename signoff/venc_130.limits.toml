kind = "block"
kit = "ihp-sg13g2"
cells = 66000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 7.69

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 7.69
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["apb_pclk"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.port]]
name = ["pix_*"]
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[timing.port]]
name = ["msk_*"]
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]

[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["clk", "apb_pclk"]
modes = ["func", "shift"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 15

[[goal]]
figure = "bench_samples_per_cycle"
min = 1.0

[[goal]]
figure = "die_area_um2"
max = 3863000
