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
