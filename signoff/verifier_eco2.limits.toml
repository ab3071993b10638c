# Quarterhorse-RWV top level after its second functional ECO, on the partition of release 1.3, from the specification (the same limits as the top)
kind = "block"
kit = "ihp-sg13g2"
cells = 28000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 8.333

# functional clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["rd_clk0", "rd_clk1", "rd_clk2", "rd_clk3", "wr_clk"]
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.25]

# scan shift at 25 MHz on every clock pin
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# west: readback and written stream
[[timing.port]]
name = ["rd_data*", "rd_valid*", "rd_start*", "rd_rst_n*"]
modes = ["func"]
input_pct = [0, 40]

[[timing.port]]
name = ["wr_data*", "wr_valid*", "wr_start*", "wr_rst_n"]
modes = ["func"]
input_pct = [0, 45]

# north: AHB-Lite
[[timing.port]]
name = ["hresetn", "hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hrdata*", "hreadyout", "hresp"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 45]

# east: verdict and replay links
[[timing.port]]
name = ["verdict_*", "replay_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

# throughput: one graded pair every 10 + 240/P core cycles
[[goal]]
figure = "grade_interval_excess_cycles"
value = "bench_grade_interval_cycles - 10 - 240 / bench_chien_positions"
max = 0

# last readback byte at the west pins to verdict at the east pins
[[goal]]
figure = "verdict_latency_excess_cycles"
value = "bench_verdict_latency_cycles - 20 - 240 / bench_chien_positions"
max = 0

# outline at RTL freeze: four partitions at their 54% outline stacked on the west edge with the top's strips,
# about two wide by three tall
[[goal]]
figure = "die_area_um2"
max = 12800000

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 0.6
max = 0.75
