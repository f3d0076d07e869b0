{
  "top": "euphorbia_hiz",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/clock_mux.sv",
    "rtl/common/clock_ctrl.sv",
    "build/eco1/src/rtl/common/reset_sync.sv",
    "rtl/common/sram_256x128.sv",
    "rtl/common/sram_256x32.sv",
    "rtl/tile/record_queue.sv",
    "rtl/tile/cell_walker.sv",
    "rtl/tile/edge_eval.sv",
    "rtl/tile/depth_interp.sv",
    "rtl/tile/depth_reduce.sv",
    "rtl/tile/zmax_store.sv",
    "rtl/tile/zmax_update.sv",
    "rtl/tile/survivor_mask.sv",
    "rtl/tile/hiz_tile.sv",
    "rtl/top/bin_ingress.sv",
    "rtl/top/bin_ctrl.sv",
    "rtl/top/prim_buffer.sv",
    "rtl/top/broadcast.sv",
    "rtl/top/result_collect.sv",
    "rtl/top/mask_buffer.sv",
    "rtl/top/dispatcher.sv",
    "build/eco1/src/rtl/top/axi_regs.sv",
    "rtl/top/euphorbia_hiz.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    },
    {
      "port": "axi_clk",
      "period_ns": 1.428,
      "target_ns": 1.428
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb",
    "files": [
      "rtl/models/fakeram_256x128.sv",
      "rtl/models/fakeram7_256x32.sv",
      "tb/hiz_ref_pkg.sv",
      "build/eco1/src/tb/euphorbia_hiz_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=virus",
      "+test=cells",
      "+test=multibin",
      "+test=bin_boundary",
      "+test=depth_states",
      "+test=disp_stall",
      "+test=resets",
      "+test=test_modes",
      "+test=bin_sizes",
      "+test=axi",
      "+test=random",
      "+test=cases"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/hiz_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "hiz_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/euphorbia_hiz/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tests_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
