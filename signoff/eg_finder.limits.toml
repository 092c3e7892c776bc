kind = "block"
kit = "sky130hd"
cells = 24000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "met5"

[power]
macro_mw = { sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0 }

[timing]
max_delay_ns = 12.5

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "ctrl_clk"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

[[timing.port]]
name = "link_*"
modes = ["func"]
input_ns = [0.0, 5.6]

[[timing.port]]
name = "cand_*"
modes = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "ctrl_*"
modes = ["func"]
input_ns = [0.0, 25.0]
output_ns = [0.0, 25.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[goal]]
figure = "bench_cycles_per_event"
max = 18

[[goal]]
figure = "bench_latency_cycles"
max = 14

# Outline at 44% utilization of the area left by the tiles, the SRAMs and their 2 um
# halos: eight SRAMs 1.554 mm2 and four tiles 1.014 mm2 with halos, 0.3364 mm2 of top
# standard cells (the routed top of the frozen RTL) over 0.44, and the die margin.
[[goal]]
figure = "die_area_um2"
max = 3370000
