kind = "block"
kit = "sky130hd"
cells = 34000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "met4"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

# Outline at 50% utilization of the frozen RTL's synthesized cells (353.06 x 706.11 um)
[[goal]]
figure = "die_area_um2"
max = 250000
