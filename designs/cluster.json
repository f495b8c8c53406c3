{
  "top": "zrtr_cluster",
  "files": [
    "rtl/common/zrtr_pkg.sv",
    "rtl/common/zrtr_icg.sv",
    "rtl/common/zrtr_queue_ram.sv",
    "rtl/common/zrtr_sync.sv",
    "rtl/common/zrtr_reset_sync.sv",
    "rtl/router/zrtr_router.sv",
    "rtl/router/zrtr_router_alloc.sv",
    "rtl/router/zrtr_router_config.sv",
    "rtl/router/zrtr_router_credit.sv",
    "rtl/router/zrtr_router_crossbar.sv",
    "rtl/router/zrtr_router_ingress.sv",
    "rtl/router/zrtr_router_match.sv",
    "rtl/router/zrtr_router_pick.sv",
    "rtl/router/zrtr_router_queue_state.sv",
    "rtl/cluster/zrtr_apb_port.sv",
    "rtl/cluster/zrtr_apb_target.sv",
    "rtl/cluster/zrtr_cfg_pipe.sv",
    "rtl/cluster/zrtr_cluster.sv",
    "rtl/cluster/zrtr_reset_pipe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "apb_pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "zrtr_tb",
    "files": [
      "tb/zrtr_tb_pkg.sv",
      "tb/zrtr_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tb/vectors"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency +apb_period_ns=2.2",
      "+test=random +seed=1 +apb_period_ns=2.2",
      "+test=random +seed=2 +apb_period_ns=2.2",
      "+test=directed +apb_period_ns=2.2",
      "+test=sweep +apb_period_ns=2.2",
      "+test=config",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=reset_transfer",
      "+test=trace +apb_period_ns=2.2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cluster.py",
  "macros": [
    "fakeregfile_128x64",
    "zrtr_router"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "flow/sdc/cluster_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_contended_output_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ]
}
