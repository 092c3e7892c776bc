{
  "top": "eg_finder",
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
    "build/eco/rtl/eg_tile.sv",
    "build/eco/rtl/sync_2ff.sv",
    "build/eco/rtl/reset_sync.sv",
    "build/eco/rtl/link_input.sv",
    "build/eco/rtl/link_fifo.sv",
    "build/eco/rtl/link_align.sv",
    "build/eco/rtl/buffer_write.sv",
    "build/eco/rtl/sram_1r1w.sv",
    "build/eco/rtl/event_buffer.sv",
    "build/eco/rtl/buffer_read.sv",
    "build/eco/rtl/row_distribution.sv",
    "build/eco/rtl/stream_buffer.sv",
    "build/eco/rtl/merge_sort.sv",
    "build/eco/rtl/ctrl_port.sv",
    "build/eco/rtl/config_sync.sv",
    "build/eco/rtl/status_sync.sv",
    "build/eco/rtl/eg_finder.sv"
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
      "+test=workload +rule=eco",
      "+test=idle +rule=eco",
      "+test=clusters +rule=eco",
      "+test=config +rule=eco",
      "+test=read_delay +rule=eco",
      "+test=core_reset +rule=eco",
      "+test=ctrl_reset +rule=eco",
      "+test=resets +rule=eco",
      "+test=ctrl_transfer +rule=eco",
      "+test=links +rule=eco",
      "+test=control +rule=eco",
      "+test=ownership +rule=eco"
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
