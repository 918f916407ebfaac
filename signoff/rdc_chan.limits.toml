kind = "block"
kit = "asap7"
cells = 46000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[timing]
max_delay_ns = 0.9

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk_ch"]
modes = ["func"]
period_ns = 0.93765
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["scan_clk", "clk_core", "clk_ch"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.100]

# outline at the specification's 58% utilization of the routed partition, with room for closure
[[goal]]
figure = "die_area_um2"
max = 18100.0
