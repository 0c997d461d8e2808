{
  "top": "plt_search",
  "files": [
    "rtl/plt_clock_gate.sv",
    "rtl/plt_sync.sv",
    "rtl/plt_reset_sync.sv",
    "rtl/plt_sram_256x128.sv",
    "rtl/plt_sram_256x32.sv",
    "rtl/plt_sram_128x64.sv",
    "rtl/plt_rf_128x64.sv",
    "rtl/plt_rf_64x64.sv",
    "rtl/plt_ingest.sv",
    "rtl/plt_hist.sv",
    "rtl/plt_select.sv",
    "rtl/plt_side.sv",
    "rtl/plt_quantize.sv",
    "rtl/plt_escape.sv",
    "rtl/plt_map_column.sv",
    "rtl/plt_map_tree.sv",
    "rtl/plt_mapper.sv",
    "rtl/plt_trellis.sv",
    "rtl/plt_traceback.sv",
    "rtl/plt_regs.sv",
    "rtl/plt_ring_node.sv",
    "rtl/plt_mbist.sv",
    "rtl/plt_schedule.sv",
    "rtl/plt_search.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.000,
      "target_ns": 1.000
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "plt_search_tb",
    "files": [
      "tb/plt_search_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=cu16",
      "+test=escape32",
      "+test=mixed",
      "+test=stalls",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both",
      "+test=ring",
      "+test=mbist",
      "+test=status_mixed"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/plt_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram7_128x64",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/floorplan.json",
    "sdc": [
      "constraints/func.sdc",
      "constraints/ports.sdc",
      "constraints/common.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cu32_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
