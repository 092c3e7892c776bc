include = "signoff/eg_tile.limits.toml"
design = "designs/eg_tile.json"

[files]
synth = "build/flow/results/sky130hd/eg_tile/base/1_2_yosys.v"
odb = "build/flow/results/sky130hd/eg_tile/base/6_final.odb"
gds = "build/flow/results/sky130hd/eg_tile/base/6_final.gds"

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
