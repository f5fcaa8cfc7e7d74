{
  "top": "wdec_cluster",
  "files": [
    "rtl/wdec_clock_gate.sv",
    "rtl/wdec_sram_128x64.sv",
    "rtl/wdec_sram_256x64.sv",
    "rtl/wdec_fwht_stage.sv",
    "rtl/wdec_lane.sv",
    "rtl/wdec_signs.sv",
    "rtl/wdec_ingress.sv",
    "rtl/wdec_bitbuf.sv",
    "rtl/wdec_row_pass.sv",
    "rtl/wdec_transpose.sv",
    "rtl/wdec_col_pass.sv",
    "rtl/wdec_egress.sv",
    "rtl/wdec_slice.sv",
    "rtl/wdec_sync.sv",
    "rtl/wdec_reset_sync.sv",
    "rtl/wdec_reset_control.sv",
    "rtl/wdec_apb_crossing.sv",
    "rtl/wdec_apb_regs.sv",
    "rtl/wdec_core_regs.sv",
    "rtl/wdec_stream_ingress.sv",
    "rtl/wdec_dispatch_stage.sv",
    "rtl/wdec_slice_feeder.sv",
    "rtl/wdec_collect_stage.sv",
    "rtl/wdec_link_control.sv",
    "rtl/wdec_spine.sv",
    "rtl/wdec_cluster.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "apb_pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wdec_cluster_tb",
    "files": [
      "tb/wdec_cluster_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 6,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=apb",
      "+test=smoke",
      "+test=sign_reuse",
      "+test=malformed",
      "+test=back_to_back",
      "+test=slow_link"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/wdec_model.py",
  "macros": [
    "wdec_slice",
    "fakeram7_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/wdec_cluster/config.mk",
    "sdc": [
      "constraints/wdec_cluster_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_weights_per_cycle",
    "claimed": 64.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
