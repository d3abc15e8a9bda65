{
  "top": "rbu",
  "files": [
    "build/revc/src/rtl/rbu_reset_sync.sv",
    "build/revc/src/rtl/rbu_sram_64x28.sv",
    "build/revc/src/rtl/rbu_sram_256x128.sv",
    "build/revc/src/rtl/rbu_tester.sv",
    "build/revc/src/rtl/rbu_late_trap.sv",
    "build/revc/src/rtl/rbu_regs.sv",
    "build/revc/src/rtl/rbu_axi_slave.sv",
    "build/revc/src/rtl/rbu_pipe.sv",
    "build/revc/src/rtl/rbu_replay_queue.sv",
    "build/revc/src/rtl/rbu_miss_regs.sv",
    "build/revc/src/rtl/rbu_tlb_ctrl.sv",
    "build/revc/src/rtl/rbu_flush_ctrl.sv",
    "build/revc/src/rtl/rbu_correction.sv",
    "build/revc/src/rtl/rbu_backend.sv",
    "build/revc/src/rtl/rbu.sv"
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
      "build/revc/src/model/rbu_model_pkg.sv",
      "build/revc/src/tb/rbu_tb.sv"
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
      "+test=no_install +seed=3",
      "+test=masks"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/revc/src/model/rbu_model_pkg.sv",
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
