{
  "top": "eg_tile",
  "files": [
    "rtl/eg_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/row_input.sv",
    "rtl/window_sum.sv",
    "rtl/seed_test.sv",
    "rtl/isolation.sv",
    "rtl/exchange.sv",
    "rtl/ownership.sv",
    "rtl/sort_list.sv",
    "rtl/list_output.sv",
    "rtl/eg_tile.sv"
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
      "+test=tile0",
      "+test=tile1",
      "+test=tile2",
      "+test=tile3",
      "+test=resets"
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
