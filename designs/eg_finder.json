{
  "top": "eg_finder",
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
    "rtl/eg_tile.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/link_input.sv",
    "rtl/link_fifo.sv",
    "rtl/link_align.sv",
    "rtl/buffer_write.sv",
    "rtl/sram_1r1w.sv",
    "rtl/event_buffer.sv",
    "rtl/buffer_read.sv",
    "rtl/row_distribution.sv",
    "rtl/stream_buffer.sv",
    "rtl/merge_sort.sv",
    "rtl/ctrl_port.sv",
    "rtl/config_sync.sv",
    "rtl/status_sync.sv",
    "rtl/eg_finder.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "ctrl_clk",
      "period_ns": 50,
      "target_ns": 50
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctrl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "eg_finder_tb",
    "files": [
      "tb/eg_finder_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=clusters",
      "+test=config",
      "+test=read_delay",
      "+test=core_reset",
      "+test=ctrl_reset",
      "+test=resets",
      "+test=ctrl_transfer",
      "+test=links",
      "+test=control"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/eg_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "eg_tile"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/eg_finder/config.mk",
    "sdc": [
      "flow/eg_finder/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_event",
    "claimed": 18
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
