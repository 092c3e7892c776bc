include = "signoff/eg_finder.limits.toml"
design = "designs/eg_finder.json"

[files]
synth = "build/flow/results/sky130hd/eg_finder/base/1_2_yosys.v"
odb = "build/flow/results/sky130hd/eg_finder/base/6_final.odb"
gds = "build/flow/results/sky130hd/eg_finder/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/eg_finder/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/eg_finder/shift.sdc"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in at the floorplan and the chains stitched after global placement"

[[macro]]
name = "eg_tile"
lef = "build/flow/results/sky130hd/eg_tile/base/eg_tile.lef"
gds = "build/flow/results/sky130hd/eg_tile/base/6_final.gds"
lib = { slow = "build/flow/results/sky130hd/eg_tile/base/eg_tile_slow.lib", typical = "build/flow/results/sky130hd/eg_tile/base/eg_tile_typ.lib", fast = "build/flow/results/sky130hd/eg_tile/base/eg_tile_fast.lib" }

# the tester's budget for the chain ports, also in function mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
