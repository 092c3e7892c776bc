{
  "top": "eg_tile",
  "files": [
    "build/eco/rtl/eg_pkg.sv",
    "build/eco/rtl/clock_gate.sv",
    "build/eco/rtl/row_input.sv",
    "build/eco/rtl/window_sum.sv",
    "build/eco/rtl/seed_test.sv",
    "build/eco/rtl/isolation.sv",
    "build/eco/rtl/exchange.sv",
    "build/eco/rtl/ownership.sv",
    "build/eco/rtl/sort_list.sv",
    "build/eco/rtl/list_output.sv",
    "build/eco/rtl/eg_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 12.5, "target_ns": 12.5}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "eg_tile_tb",
    "files": ["tb/eg_tile_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 5,
    "plusargs": [
      "+test=tile0 +rule=eco",
      "+test=tile1 +rule=eco",
      "+test=tile2 +rule=eco",
      "+test=tile3 +rule=eco",
      "+test=resets +rule=eco",
      "+test=ownership +rule=eco"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/eg_model.py",
  "macros": [],
  "platform": "sky130hd",
  "flow": {"config": "flow/eg_tile/config.mk", "sdc": ["flow/eg_tile/func.sdc"]},
  "goal": {"figure": "bench_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
