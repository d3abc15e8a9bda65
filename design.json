{
  "top": "rbu",
  "files": [
    "rtl/rbu_reset_sync.sv",
    "rtl/rbu_sram_64x28.sv",
    "rtl/rbu_sram_256x128.sv",
    "rtl/rbu_tester.sv",
    "rtl/rbu_late_trap.sv",
    "rtl/rbu_regs.sv",
    "rtl/rbu_axi_slave.sv",
    "rtl/rbu_pipe.sv",
    "rtl/rbu_replay_queue.sv",
    "rtl/rbu_miss_regs.sv",
    "rtl/rbu_tlb_ctrl.sv",
    "rtl/rbu_flush_ctrl.sv",
    "rtl/rbu_correction.sv",
    "rtl/rbu_backend.sv",
    "rtl/rbu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "axi_clk",
      "period_ns": 2.222,
      "target_ns": 2.222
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
    "top": "rbu_tb",
    "files": [
      "model/rbu_model_pkg.sv",
      "tb/rbu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": null,
    "plusargs": [
      "+test=workload",
      "+test=verdicts",
      "+test=fills",
      "+test=flush",
      "+test=fullqueue",
      "+test=entries",
      "+test=resets",
      "+test=axi",
      "+test=rob",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rbu_model_pkg.sv",
  "macros": [
    "fakeram7_64x28",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/rbu.func.sdc"
    ]
  },
  "goal": {
    "figure": "cell_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
