{
  "top": "gj_top",
  "files": [
    "rtl/gj_sync.v",
    "rtl/gj_reset.v",
    "rtl/gj_clkdiv.v",
    "rtl/gj_clkgate.v",
    "rtl/gj_fifo.v",
    "rtl/gj_sram.v",
    "rtl/gj_hash.v",
    "rtl/gj_ingress.v",
    "rtl/gj_xbar.v",
    "rtl/gj_clamp.v",
    "rtl/gj_power.v",
    "rtl/gj_axil.v",
    "rtl/gj_passseq.v",
    "rtl/gj_ctrl.v",
    "rtl/gj_spill.v",
    "rtl/gj_result.v",
    "rtl/gj_part_way.v",
    "rtl/gj_part_outq.v",
    "rtl/gj_part.v",
    "rtl/gj_top.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axil_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gj_tb",
    "files": [
      "tb/gj_tb.sv"
    ],
    "inc": [
      "rtl"
    ],
    "data": [
      "tests/cases/*"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=spill",
      "+test=backpressure",
      "+test=group_gaps",
      "+test=power",
      "+test=reset_core",
      "+test=reset_min",
      "+test=regs",
      "+test=testmode_reset",
      "+test=reset_phase +verilator+rand+reset+2 +verilator+seed+5",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/gj_model.py",
  "macros": [
    "fakeram_256x128",
    "gj_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/gj_top/config.mk",
    "sdc": [
      "constraints/gj_top_flow.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
