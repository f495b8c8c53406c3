{
  "top": "zrtr_router",
  "files": [
    "build/eco/src/rtl/common/zrtr_pkg.sv",
    "build/eco/src/rtl/common/zrtr_icg.sv",
    "build/eco/src/rtl/common/zrtr_queue_ram.sv",
    "build/eco/src/rtl/router/zrtr_router.sv",
    "build/eco/src/rtl/router/zrtr_router_alloc.sv",
    "build/eco/src/rtl/router/zrtr_router_config.sv",
    "build/eco/src/rtl/router/zrtr_router_credit.sv",
    "build/eco/src/rtl/router/zrtr_router_crossbar.sv",
    "build/eco/src/rtl/router/zrtr_router_ingress.sv",
    "build/eco/src/rtl/router/zrtr_router_match.sv",
    "build/eco/src/rtl/router/zrtr_router_pick.sv",
    "build/eco/src/rtl/router/zrtr_router_queue_state.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "zrtr_tb",
    "files": [
      "rtl/common/zrtr_sync.sv",
      "rtl/common/zrtr_reset_sync.sv",
      "rtl/cluster/zrtr_apb_port.sv",
      "rtl/cluster/zrtr_apb_target.sv",
      "rtl/cluster/zrtr_cfg_pipe.sv",
      "rtl/cluster/zrtr_cluster.sv",
      "rtl/cluster/zrtr_reset_pipe.sv",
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
      "+test=latency",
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
    ],
    "instance": "dut.u_router_r0c0"
  },
  "spec": "doc/specification.rst",
  "model": "model/cluster.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "flow/sdc/router_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_contended_output_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
