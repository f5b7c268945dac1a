{
  "top": "det_slice",
  "files": [
    "rtl/det_pkg.sv",
    "rtl/det_cg.sv",
    "rtl/det_sync2.sv",
    "rtl/det_rst_sync.sv",
    "rtl/det_sram_256x64.sv",
    "rtl/det_sram_256x128.sv",
    "rtl/det_rf_128x64.sv",
    "rtl/det_rf_32x46.sv",
    "rtl/det_skid.sv",
    "rtl/det_fifo.sv",
    "rtl/det_prefix_adder.sv",
    "rtl/det_chan_mem.sv",
    "rtl/det_ingress.sv",
    "rtl/det_lane.sv",
    "rtl/det_array.sv",
    "rtl/det_diag.sv",
    "rtl/det_recip.sv",
    "rtl/det_proj.sv",
    "rtl/det_llr.sv",
    "rtl/det_seq.sv",
    "rtl/det_core.sv",
    "rtl/det_ring_node.sv",
    "rtl/det_ring_cross.sv",
    "rtl/det_ring.sv",
    "rtl/det_egress.sv",
    "rtl/det_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
    "top": "det_slice_tb",
    "files": [
      "tb/det_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=modall,small_leads",
      "+test=backpressure",
      "+test=core_reset",
      "+test=ring_reset,older_pair",
      "+test=cfgchange,double_drop_200",
      "+test=fullscale",
      "+test=strong_weak,double_drop_100",
      "+test=ring,double_drop",
      "+test=realign,steady_reset",
      "+test=wide",
      "+test=reset_cfg,reset_bind"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/det_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "lane_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
