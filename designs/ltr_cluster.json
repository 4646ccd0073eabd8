{
  "top": "ltr_cluster",
  "files": [
    "rtl/common/ltr_sync.sv",
    "rtl/common/ltr_reset_sync.sv",
    "rtl/common/ltr_clock_gate.sv",
    "rtl/common/ltr_clock_mux.sv",
    "rtl/cluster/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "fclk_rx",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_rx_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ltr_tb",
    "files": [
      "rtl/common/ltr_sram_256x128.sv",
      "rtl/top/*.sv",
      "model/*.sv",
      "tb/models/*.sv",
      "tb/*.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_cluster0",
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
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/ltr_cluster/config.mk",
    "sdc": [
      "constraints/ltr_cluster_func.sdc"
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
