{
  "top": "ltr_top",
  "files": [
    "rtl/common/*.sv",
    "rtl/cluster/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "fclk_rx0",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "fclk_rx1",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "fclk_rx2",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "fclk_rx3",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_rx0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rx1_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rx2_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rx3_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ltr_tb",
    "files": [
      "model/*.sv",
      "tb/models/*.sv",
      "tb/*.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=eyes",
      "+test=faults",
      "+test=commands",
      "+test=tx_leave",
      "+test=wait_write",
      "+test=reset_core",
      "+test=reset_rx",
      "+test=reset_apb",
      "+test=eb_phase +seed=1",
      "+test=eb_phase +seed=2",
      "+test=eb_wander +seed=3"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ltr_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "ltr_cluster"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ltr_top/config.mk",
    "sdc": [
      "constraints/ltr_top_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
