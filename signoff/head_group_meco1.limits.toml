# Quarterhorse-RWV head group partition after its metal-only change, from the specification (the same limits as the partition)
kind = "block"
kit = "ihp-sg13g2"
cells = 34000

[limits]
ir_drop_pct = 2.0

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
name = ["rd_clk", "wr_clk"]
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

# scan shift at 25 MHz on every clock pin
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# outline at RTL freeze: 54% routed utilization over the placeable area (2.538 mm2 on the routed netlist),
# with one point of room; the project's utilization check holds the lower side
[[goal]]
figure = "die_area_um2"
max = 2590000
