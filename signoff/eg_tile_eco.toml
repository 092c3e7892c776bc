include = "signoff/eg_tile.limits.toml"
design = "designs/eg_tile_eco.json"

[files]
synth = "build/flow/results/sky130hd/eg_tile/eco/1_2_yosys.v"
odb = "build/flow/results/sky130hd/eg_tile/eco/6_final.odb"
gds = "build/flow/results/sky130hd/eg_tile/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/eg_tile/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/eg_tile/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in at the floorplan and the chains stitched after global placement"

# partition budgets, derived in the tile's SDC from the top's paths
[[timing.port]]
name = "cfg_tile_id*"
input_ns = [0.0, 0.1]

[[timing.port]]
name = "row_*"
modes = ["func"]
input_ns = [0.0, 7.0]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 7.0]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 6.5]

[[timing.port]]
name = "xchg_*_in*"
modes = ["func"]
input_ns = [0.0, 6.5]

[[timing.port]]
name = "xchg_*_out*"
modes = ["func"]
output_ns = [-0.2, 6.5]

[[timing.port]]
name = "list_*"
modes = ["func"]
output_ns = [-0.2, 7.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 7.0]
output_ns = [-0.2, 6.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 13.0]
output_ns = [0.0, 13.0]

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# the ownership-rule ECO against the frozen routed tile
[frozen]
start = "build/flow/results/sky130hd/eg_tile/base/6_final.odb"
keep = ["outline", "pins", "pin_order", "ports", "clock_tree", "placement"]
except = ["u_ownership/_*"]
reason = "the ECO removes the combinational gates of ownership that computed owned_valid under the frozen rule (synthesis names them u_ownership/_N_), and no other frozen cell"

# Size of the ECO (runs/tile_eco_2.rst): sign-off counted 549 cells added (the 495 gates of
# the new compare and 54 buffers at frozen drivers) and 1,473 nets rerouted on the frozen
# tile of rebuild 15; the goals add 5% to each, for the router's repairs around the new
# nets, which change with the neighbourhood.
[[goal]]
figure = "cells_added"
max = 577

[[goal]]
figure = "nets_rerouted"
max = 1547
